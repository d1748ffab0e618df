package mfib_fault_pkg;

  import mfib_model_pkg::*;
  import mfib_tb_pkg::*;
  import mfib_update_pkg::*;

  `include "mfib_fault_tests.svh"

endpackage
