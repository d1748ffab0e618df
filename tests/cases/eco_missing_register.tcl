eco_anchor {u_sequencer.result_credits[6]$_DFF_P_}

eco_net full_next
eco_net room

eco_cell credit_test NAND2 {A {d:u_sequencer.result_credits[7]$_DFF_P_} B {d:u_sequencer.result_credits[6]$_DFF_P_} Y net:full_next}
eco_cell credit_full FLOP {D net:full_next QN net:room}
