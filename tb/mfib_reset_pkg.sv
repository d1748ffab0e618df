package mfib_reset_pkg;

  import mfib_model_pkg::*;
  import mfib_tb_pkg::*;
  import mfib_update_pkg::*;

  `include "mfib_reset_tests.svh"

endpackage
