module mfib_eco_top_gates_tb;

  // The credit test drives the trial RTL, and the spare cells of the ECO script run beside it on the
  // same register nets. The new flop must follow credit_full and the gated pulse must be what the last
  // relay of the trial RTL takes.
  mfib_eco_top_tb bench ();

  logic [6:0] count_qn;
  logic pulse_d;
  logic gated_pulse;
  logic room;

  assign count_qn = ~bench.dut.u_sequencer.result_credits;
  assign pulse_d = bench.dut.u_egress.rst ? 1'b0 : bench.dut.u_egress.credit_relay;

  mfib_eco_top_gates spares (
    .clk                                   (bench.clk),
    .qn_u_sequencer_result_credits_6_DFF_P (count_qn[6]),
    .qn_u_sequencer_result_credits_5_DFF_P (count_qn[5]),
    .qn_u_sequencer_result_credits_4_DFF_P (count_qn[4]),
    .qn_u_sequencer_result_credits_3_DFF_P (count_qn[3]),
    .qn_u_sequencer_result_credits_2_DFF_P (count_qn[2]),
    .qn_u_sequencer_result_credits_1_DFF_P (count_qn[1]),
    .qn_u_sequencer_result_credits_0_DFF_P (count_qn[0]),
    .d_u_egress_credit_pulse_DFF_P         (pulse_d),
    .to_D_u_egress_credit_pulse_DFF_P      (gated_pulse),
    .probe_room                            (room)
  );

  // COMPARE
  logic expected_pulse = 1'b0;
  bit compared = 1'b0;
  int clocks_full = 0;
  int pulses_dropped = 0;
  int pulses_passed = 0;

  always @(negedge bench.clk) begin
    if (bench.checking) begin
      if (compared && bench.dut.u_egress.credit_pulse !== expected_pulse) begin
        bench.error($sformatf("credit_pulse %b, the spare cells gave %b", bench.dut.u_egress.credit_pulse,
                              expected_pulse));
      end
      if (room !== ~bench.dut.u_sequencer.credit_full) begin
        bench.error($sformatf("spare flop QN %b against credit_full %b", room, bench.dut.u_sequencer.credit_full));
      end
      if (bench.dut.u_sequencer.credit_full === 1'b1) clocks_full++;
      if (pulse_d === 1'b1 && gated_pulse === 1'b0) pulses_dropped++;
      if (gated_pulse === 1'b1) pulses_passed++;
      compared = 1'b1;
    end else begin
      compared = 1'b0;
    end
    expected_pulse = gated_pulse;
  end

  final begin
    $display("FIGURE eco_gates_clocks_full %0d", clocks_full);
    $display("FIGURE eco_gates_pulses_dropped %0d", pulses_dropped);
    $display("FIGURE eco_gates_pulses_passed %0d", pulses_passed);
  end

endmodule
