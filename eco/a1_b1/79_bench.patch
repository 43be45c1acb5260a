--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1019,6 +1019,9 @@
     case.record(Obj(("id", 10), ("v", [10, 11])))
     case.record(Obj(("id", 11), ("v", [12]), ("x", [Obj(("y", Obj())) for _ in range(260)])))
     case.record(Obj(("id", 12)))
+
+    # Nested closes that reach the variant size limit
+    close_limit_section(case)
     case.finish()
     return case
 
@@ -2213,12 +2216,106 @@
     return case
 
 
+# Records whose nested close brings the values staged for the record to exactly the variant size limit, each
+# followed by small records that must come out. A header and a count take a byte each, and every offset 2 bytes
+# above 255 bytes of values. A string of 64 bytes or more takes 5 bytes over its length and the integer 1 takes 2,
+# so an array of the two is 15 bytes over the string, and an object of the two 17 bytes over with one-byte field
+# IDs and 19 with two-byte IDs. Two small integer fields ahead of the container stage 4 bytes of their own.
+CLOSE_LIMIT_FIRST_FOLLOWERS = 100
+CLOSE_LIMIT_FOLLOWERS = (1, 3)
+
+
+def close_limit_followers(case, count):
+    rng = case.rng
+    start = len(case.model.var)
+    for _ in range(count):
+        case.record(Obj(("id", rng.randint(0, 1000)), ("s", letters(rng, rng.randint(1, 12))),
+                        ("n", rng.randint(-100, 100))))
+    frames = [item[1] for item in case.model.var[start:]]
+    assert frames == [vm.FRAME_RECORD] * count, frames
+
+
+def close_limit_record(case, length, staged=vm.VALUE_LIMIT, before=(), path=(("c", vm.ARRAY),),
+                       string_last=False):
+    """Send the fields before, open the containers of path, and fill the innermost with a string of length bytes
+    and the integer 1. The model must stage exactly staged bytes of the record's values once the innermost
+    container closes, and drop the record with reason 4 at a later close."""
+    model = case.model
+    string = letters(case.rng, length)
+    elements = [("i", 1), ("s", string)] if string_last else [("s", string), ("i", 1)]
+
+    # Open the containers behind the scalar fields
+    case.beat(vm.RECORD)
+    case.fields(Obj(*before))
+    for name, kind in path:
+        case.chunks(vm.KEY, name.encode())
+        case.beat(kind)
+
+    # Fill and close the innermost container
+    if path[-1][1] == vm.OBJECT:
+        case.fields(Obj(*elements))
+        case.beat(vm.OBJECT_END)
+    else:
+        for _, element in elements:
+            case.value(element)
+        case.beat(vm.ARRAY_END)
+
+    # Hold the length to the model's encoding of the values staged so far
+    assert model.record is not None and not model.record.reason
+    total = sum(len(value) for container in model.record.stack for value in container.values)
+    assert total == staged, (length, total, staged)
+
+    # Close the outer containers and the root
+    for _, kind in reversed(path[:-1]):
+        case.beat(vm.OBJECT_END if kind == vm.OBJECT else vm.ARRAY_END)
+    case.beat(vm.OBJECT_END, last=True)
+    assert model.var[-1] == ("frame", vm.FRAME_ERROR, bytes([vm.REASON_SIZE])), model.var[-1]
+
+
+def close_limit_section(case):
+    rng = case.rng
+
+    # Array of a string and an integer at the root, then one byte short of the limit
+    close_limit_record(case, 8177)
+    close_limit_followers(case, CLOSE_LIMIT_FIRST_FOLLOWERS)
+    close_limit_record(case, 8176, staged=vm.VALUE_LIMIT - 1)
+    close_limit_followers(case, rng.randint(*CLOSE_LIMIT_FOLLOWERS))
+
+    # String after the integer, an object with two-byte IDs, the array inside an object, and scalars ahead
+    close_limit_record(case, 8177, string_last=True)
+    close_limit_followers(case, rng.randint(*CLOSE_LIMIT_FOLLOWERS))
+    close_limit_record(case, 8173, path=(("c", vm.OBJECT),))
+    close_limit_followers(case, rng.randint(*CLOSE_LIMIT_FOLLOWERS))
+    close_limit_record(case, 8177, path=(("c", vm.OBJECT), ("a", vm.ARRAY)))
+    close_limit_followers(case, rng.randint(*CLOSE_LIMIT_FOLLOWERS))
+    close_limit_record(case, 8173, before=(("p", 5), ("q", 6)))
+    close_limit_followers(case, rng.randint(*CLOSE_LIMIT_FOLLOWERS))
+
+    # Take one-byte IDs from the next batch on, and send the object again
+    case.drain()
+    case.apb_write(vm.ADDR_NAME_MARK, 256)
+    case.apb_write(vm.ADDR_CTRL, 1)
+    case.drain()
+    case.apb_check(vm.ADDR_STATUS)
+    assert case.model.width == 1
+    close_limit_record(case, 8175, path=(("c", vm.OBJECT),))
+    close_limit_followers(case, rng.randint(*CLOSE_LIMIT_FOLLOWERS))
+
+
+def case_close_limit(revision="A"):
+    case = Case("close_limit", 2020, revision=revision)
+    case.schema([("id", vm.LEAF, 0, vm.ROOT), ("v", vm.LEAF_ARRAY, 0, vm.ROOT), ("s", vm.LEAF, 2, vm.ROOT)])
+    close_limit_section(case)
+    case.finish()
+    return case
+
+
 CASES = [case_workload, case_dictionary, case_nesting, case_shredding, case_batches, case_limits,
          case_backpressure, case_registers, case_core_reset, case_apb_reset, case_tokens]
 
 # Cases of the faults that revisions A1 and B1 mend
 CASES += [case_long_hit, case_apb_reset_held, case_schema_boundary, case_long_hit_run, case_schema_move,
-          case_schema_kind]
+          case_schema_kind, case_close_limit]
 
 # Cases whose expected streams are those of revision B, each also written for revision A on the same stimulus
 CASES_B = [case_fourth_probe]
