# EQUATIONS
# q[i] is the QN net of u_sequencer.result_credits[i], so the count's bit c[i] is !q[i]. p is the D
# net of u_egress.credit_pulse before the edit, the last credit relay with its reset.
#
#   cell          kind    computes
#   credit_six    NOR2    c65 = c[6] & c[5]
#   credit_four   NOR2    c43 = c[4] & c[3]
#   credit_upper  NAND2   n63 = !(c[6] & c[5] & c[4] & c[3])
#   credit_and    INV     c63 = c[6] & c[5] & c[4] & c[3]
#   credit_two    INV     c2 = c[2]
#   credit_lower  NAND2   n62 = !(c[6] & ... & c[2]), low when the count is 124 or more
#   credit_test   AOI21   full_next = (c[1] | c[0]) & !n62, that is c >= 125
#   credit_full   FLOP    credit_full, QN gives room = !credit_full
#   credit_drive  BUF4    room_near = room, for the run to the relay
#   credit_repeat BUF4 x3 room_far = room_near, along the band
#   pulse_gate    AO22    pulse_next = p & room_far, into the D of u_egress.credit_pulse
#
# The flop is u_sequencer.credit_full of the trial RTL, with no reset. It takes the count's own leaf of
# the ungated clock, whatever leaf it hung on. The AO22 takes each
# signal on two pins, as an AND.

# COUNT TEST
eco_anchor {u_sequencer.result_credits[6]$_DFF_P_}

eco_net c65
eco_net c43
eco_net n63
eco_net c63
eco_net c2
eco_net n62
eco_net full_next
eco_net room
eco_net room_near
eco_net room_band
eco_net room_mid
eco_net room_far

eco_cell credit_six NOR2 {A {qn:u_sequencer.result_credits[6]$_DFF_P_} B {qn:u_sequencer.result_credits[5]$_DFF_P_} Y net:c65}
eco_cell credit_four NOR2 {A {qn:u_sequencer.result_credits[4]$_DFF_P_} B {qn:u_sequencer.result_credits[3]$_DFF_P_} Y net:c43}
eco_cell credit_upper NAND2 {A net:c65 B net:c43 Y net:n63}
eco_cell credit_and INV {A net:n63 Y net:c63}
eco_cell credit_two INV {A {qn:u_sequencer.result_credits[2]$_DFF_P_} Y net:c2}
eco_cell credit_lower NAND2 {A net:c63 B net:c2 Y net:n62}
eco_cell credit_test AOI21 {A1 {qn:u_sequencer.result_credits[1]$_DFF_P_} A2 {qn:u_sequencer.result_credits[0]$_DFF_P_} B net:n62 Y net:full_next}
eco_cell credit_full FLOP {CLK {clk:u_sequencer.result_credits[6]$_DFF_P_} D net:full_next QN net:room}

# The relay is about 390 um from the count, down to the band and east along it. A BUFx4 beside the
# count and three more at the band's groups keep each stretch near 120 um, within the slew limit.
eco_cell credit_drive BUF4 {A net:room Y net:room_near}

eco_anchor 300 25
eco_cell credit_repeat_1 BUF4 {A net:room_near Y net:room_band}
eco_anchor 420 20
eco_cell credit_repeat_2 BUF4 {A net:room_band Y net:room_mid}
eco_anchor 530 20
eco_cell credit_repeat_3 BUF4 {A net:room_mid Y net:room_far}

# PULSE GATE
eco_anchor {u_egress.credit_pulse$_DFF_P_}

eco_net pulse_next

eco_cell pulse_gate AO22 {A1 {d:u_egress.credit_pulse$_DFF_P_} A2 net:room_far B1 {d:u_egress.credit_pulse$_DFF_P_} B2 net:room_far Y net:pulse_next}
eco_connect {u_egress.credit_pulse$_DFF_P_} D net:pulse_next
