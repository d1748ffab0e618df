package mfib_update_pkg;

  import mfib_model_pkg::*;
  import mfib_tb_pkg::*;

  `include "mfib_update_tests.svh"
  `include "mfib_update_idle_tests.svh"

endpackage
