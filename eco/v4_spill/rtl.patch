--- a/rtl/vse_dict.v
+++ b/rtl/vse_dict.v
@@ -485,7 +485,10 @@
     wire skip = probe_go & decision_dropping;
     wire found = probe_go & ~decision_dropping & any_named;
     wire vacant = probe_go & ~decision_dropping & ~any_named & any_free;
-    wire spill = probe_go & ~decision_dropping & ~any_named & ~any_free;
+    // Hold a spill behind an older key that waits for its name compare,
+    // as an insert is held. A younger key that had spilled could leave
+    // its row in a batch that the older key's failed compare then ends.
+    wire spill = probe_go & ~decision_dropping & ~any_named & ~any_free & ~older_pending;
     wire insert = vacant & insert_ready;
     wire nospace = vacant & nospace_ready;
     wire short_pend = found & ~key_long;
