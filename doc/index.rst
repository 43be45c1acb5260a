Severn-VSE
==========

Severn-VSE is the variant encoder and shredder of one ingest stream of the
data-lake writer accelerator. It turns JSON-like records into variant values
over a per-batch field dictionary and into typed columns for the columnar
table writer.

.. toctree::
   :maxdepth: 2

   spec
   interface
   microarchitecture
   integration
   design_review
   handoff
   own_checks_sim
   own_checks_layout
