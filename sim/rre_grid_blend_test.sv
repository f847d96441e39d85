// Grid writes into the bank that holds a blend's lower point while the blend runs
`timescale 1ns/1ps

// Bound into the bench, it rewrites points that the sector never reads with the contents that the bench
// loaded, so every beat must still be the case's. A write in stage 3 or 4 of a blend lands between the
// grid read and the next-taps load, which adds the lower word again, so that word's read register must
// hold through it.
module rre_grid_blend_test #(
  parameter int MIN_HAZARDS = 16
) ();

  int  sector;
  int  free_points [2][$];
  int  next_free [2];
  int  writes;
  int  packets;
  int  hazards;
  int  other_bank;
  int  landing [7];
  bit  active;

  // grid write against the blend in flight, sampled before each clk_eq edge
  always @(posedge rre_tb.dut.clk_eq) begin
    if (active && rre_tb.dut.u_tap_interp.grid_write) begin
      writes++;
      for (int s = 0; s < 7; s++) begin
        if (rre_tb.dut.u_tap_interp.stage[s]) landing[s]++;
      end
      if (rre_tb.dut.u_tap_interp.stage[3] || rre_tb.dut.u_tap_interp.stage[4]) begin
        if (rre_tb.dut.u_tap_interp.grid_wr_point[0] == rre_tb.dut.u_tap_interp.point[0] &&
            rre_tb.dut.u_tap_interp.grid_wr_point != rre_tb.dut.u_tap_interp.point)
          hazards++;
        else
          other_bank++;
      end
    end
  end

  initial begin : writer
    int bank;
    int point;

    // the sector's first beat, so that the fill is not disturbed
    wait (rre_tb.out_open && rre_tb.out_count >= 1);
    sector = rre_tb.out_sector;
    for (int p = 0; p < 128; p++) begin
      if (!rre_tb.sector_uses_point(sector, p)) free_points[p % 2].push_back(p);
    end
    if (free_points[0].size() == 0 || free_points[1].size() == 0) begin
      rre_tb.fail($sformatf("grid-blend: sector %0d reads every point of one bank", sector));
      disable writer;
    end
    $display("grid-blend: sector %0d, %0d even and %0d odd grid points unread", sector, free_points[0].size(),
             free_points[1].size());

    // A GRID_WRITE takes 12 clk_q cycles, three blocks, so back-to-back writes keep one phase against
    // the blends. Gaps of 0 to 3 clk_q cycles move that phase through all four clk_q positions.
    active = 1'b1;
    while (rre_tb.out_open && rre_tb.out_sector == sector && rre_tb.out_count < rre_tb.out_total - 16) begin
      @(rre_tb.tick);
      if (rre_tb.command_queue.size() == 0) begin
        repeat (4 * (packets % 4)) @(rre_tb.tick);
        packets++;
        bank = int'(rre_tb.dut.u_tap_interp.point[0]);
        point = free_points[bank][next_free[bank]];
        next_free[bank] = (next_free[bank] + 1) % free_points[bank].size();
        rre_tb.load_grid_point(point);
      end
    end
    active = 1'b0;

    $display("grid-blend: %0d grid writes during sector %0d, %0d in stage 3 or 4 of a blend into the lower point's bank, %0d into the other bank",
             writes, sector, hazards, other_bank);
    $display("grid-blend: writes by blend stage 0 to 6: %0d %0d %0d %0d %0d %0d %0d", landing[0], landing[1], landing[2],
             landing[3], landing[4], landing[5], landing[6]);
    if (hazards < MIN_HAZARDS)
      rre_tb.fail($sformatf("grid-blend coverage: %0d writes landed in the lower point's bank during a blend, %0d needed",
                            hazards, MIN_HAZARDS));
  end

endmodule

bind rre_tb rre_grid_blend_test u_grid_blend ();
