# EQUATIONS
# c[i] is the D net of u_sequencer.result_credits[i], the count's next value. p is the D net of
# u_egress.credit_pulse before the edit, the last credit relay with its reset.
#
#   cell          kind    computes
#   credit_top    NAND2   n65 = !(c[6] & c[5])
#   credit_mid    NAND2   n43 = !(c[4] & c[3])
#   credit_upper  NOR2    top = c[6] & c[5] & c[4] & c[3]
#   credit_two    INV     n2 = !c[2]
#   credit_one    INV     n1 = !c[1]
#   credit_lower  NOR2    low = c[2] & c[1]
#   credit_test   AO22    full_next = top & low, that is c >= 126
#   credit_full   FLOP    credit_full, QN gives room = !credit_full
#   pulse_gate    OAI21   pulse_n = !(p & room)
#   pulse_drive   INV4    pulse_next = p & room, into the D of u_egress.credit_pulse
#
# The AO22 and the OAI21 take each signal on two pins, as an AND and a NAND. The flop is
# u_sequencer.credit_full of the trial RTL, on clk with no clear of its own, since the count's D net
# is zero in reset.

# COUNT TEST
eco_anchor {u_sequencer.result_credits[6]$_DFF_P_}

eco_net n65
eco_net n43
eco_net top
eco_net n2
eco_net n1
eco_net low
eco_net full_next
eco_net room

eco_cell credit_top NAND2 {A {d:u_sequencer.result_credits[6]$_DFF_P_} B {d:u_sequencer.result_credits[5]$_DFF_P_} Y net:n65}
eco_cell credit_mid NAND2 {A {d:u_sequencer.result_credits[4]$_DFF_P_} B {d:u_sequencer.result_credits[3]$_DFF_P_} Y net:n43}
eco_cell credit_upper NOR2 {A net:n65 B net:n43 Y net:top}
eco_cell credit_two INV {A {d:u_sequencer.result_credits[2]$_DFF_P_} Y net:n2}
eco_cell credit_one INV {A {d:u_sequencer.result_credits[1]$_DFF_P_} Y net:n1}
eco_cell credit_lower NOR2 {A net:n2 B net:n1 Y net:low}
eco_cell credit_test AO22 {A1 net:top A2 net:low B1 net:top B2 net:low Y net:full_next}
eco_cell credit_full FLOP {D net:full_next QN net:room}

# PULSE GATE
# Only the flop's QN crosses to the last relay, about 320 um east of the count.
eco_anchor {u_egress.credit_pulse$_DFF_P_}

eco_net pulse_n
eco_net pulse_next

eco_cell pulse_gate OAI21 {A1 {d:u_egress.credit_pulse$_DFF_P_} A2 {d:u_egress.credit_pulse$_DFF_P_} B net:room Y net:pulse_n}
eco_cell pulse_drive INV4 {A net:pulse_n Y net:pulse_next}
eco_connect {u_egress.credit_pulse$_DFF_P_} D net:pulse_next
