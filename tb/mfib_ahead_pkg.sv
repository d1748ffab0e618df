package mfib_ahead_pkg;

  import mfib_model_pkg::*;
  import mfib_tb_pkg::*;

  `include "mfib_ahead_tests.svh"

endpackage
