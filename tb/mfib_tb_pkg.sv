package mfib_tb_pkg;

  import mfib_model_pkg::*;

  `include "mfib_tb_env.svh"
  `include "mfib_tb_tests.svh"

endpackage
