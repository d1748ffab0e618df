// Probe record that the bank carries through its queue and read pipeline.
package mfib_bank_pkg;

  typedef struct packed {
    logic kind;
    logic [5:0] slot;
    logic [11:0] vrf;
    logic [31:0] group;
    logic [2:0] gidx;
    logic [31:0] source;
    logic [2:0] sidx;
    logic [11:0] iif;
    logic [7:0] bucket;
  } probe_t;

endpackage
