// Probe record that the bank carries through its queue and read pipeline.
package mfib_bank_pkg;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] slot;
    logic [11:0] vrf;
    logic [31:0] group;
    logic [2:0] gidx;
    logic [31:0] source;
    logic [2:0] sidx;
    logic [11:0] iif;      // aging update: {rpf_fail, way} in bits 3:0
    logic [7:0] bucket;
  } probe_t;

endpackage
