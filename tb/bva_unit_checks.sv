// tile and edge buffers
// the mutant runs flatten the design and keep only the macros and the clock-gate cells as instances,
// so this check and the clock-gate check bind to the kit's cells to reach those runs too
// every macro gets the check, and its instance name tells the tile and edge buffers from the vote banks,
// whose clear pass after reset reads each word before writing it
// pins are sampled at the falling edge, where they hold the request that the macro registers at the next rising edge
module bva_ram_check (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [3:0] wmask0,
  input logic [8:0] addr0,
  input logic       csb1,
  input logic [8:0] addr1,
  input logic       core_reset_n
);

  logic [3:0] written [512];
  bit         tile_ram;
  bit         edge_ram;
  bit         armed;

  function automatic bit path_has(string part);
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    foreach (written[i]) written[i] = '0;
    tile_ram = path_has("u_tile_ram");
    edge_ram = path_has("u_edge_ram");
  end

  always @(negedge clk0) begin
    if (core_reset_n === 1'b1) armed = 1'b1;

    if (armed && (tile_ram || edge_ram)) begin
      if (csb0 === 1'b0 && web0 === 1'b0) begin
        if (tile_ram && wmask0 !== 4'b0011 && wmask0 !== 4'b1100) begin
          $error("BENCH FAIL %m: tile write to word %0d enables bytes %b, not one pixel pair", addr0, wmask0);
        end
        if (!$isunknown(addr0)) written[addr0] |= wmask0;
      end

      if (csb0 === 1'b0 && web0 === 1'b1 && ($isunknown(addr0) || written[addr0] != 4'b1111)) begin
        $error("BENCH FAIL %m: port 0 reads word %0d, which was never written", addr0);
      end

      if (csb1 === 1'b0 && ($isunknown(addr1) || written[addr1] != 4'b1111)) begin
        $error("BENCH FAIL %m: port 1 reads word %0d, which was never written", addr1);
      end
    end
  end

endmodule

// clock gates
// the bench drains for 6,000 clk_core cycles after the last expected result, and every gate must be
// closed in the last 1,000 of them. The wait lets the bench report a result that comes late first
module bva_gate_check #(
  parameter int SETTLE_CYCLES = 5000
) (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic draining
);

  int drain_cycles = 0;

  always @(negedge CLK) begin
    if (draining === 1'b1) begin
      drain_cycles++;
      if (drain_cycles > SETTLE_CYCLES && (GATE !== 1'b0 || SCE !== 1'b0)) begin
        $error("BENCH FAIL %m: clock gate open %0d cycles after the last result", drain_cycles);
      end
    end
  end

endmodule

// void span
module bva_span_check (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic done
);

  logic pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  span_done_once: assert property (@(posedge clk) disable iff (!rst_n) done |-> pending)
    else $error("BENCH FAIL %m: span done without a row started");

endmodule

// vote generator set-up stages
module bva_vote_gen_check (
  input logic        clk,
  input logic        rst_n,
  input logic        data_valid,
  input logic        a_valid,
  input logic [35:0] a_stage,
  input logic [36:0] b_stage
);

  logic a_loaded;
  logic b_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_loaded <= 1'b0;
      b_loaded <= 1'b0;
    end else begin
      if (data_valid) a_loaded <= 1'b1;
      if (a_valid) b_loaded <= 1'b1;
    end
  end

  stage_a_holds: assert property (@(posedge clk) disable iff (!rst_n) a_loaded && !data_valid |=> $stable(a_stage))
    else $error("BENCH FAIL %m: stage a changed without a new edge word");
  stage_b_holds: assert property (@(posedge clk) disable iff (!rst_n) b_loaded && !a_valid |=> $stable(b_stage))
    else $error("BENCH FAIL %m: stage b changed without a new point from stage a");

endmodule

// centre hand-over
module bva_center_check (
  input logic clk,
  input logic rst_n,
  input logic center_ready,
  input logic radius_start,
  input logic radius_running
);

  // the radius unit's gate enable also holds its clock on in reset, so the sampled reset qualifies the check
  center_to_free_radius: assert property (@(posedge clk) disable iff (!rst_n)
                                          rst_n && center_ready |-> !radius_start && !radius_running)
    else $error("BENCH FAIL %m: centre offered while the radius unit runs");

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 bva_ram_check u_ram_check (
  .clk0         (clk0),
  .csb0         (csb0),
  .web0         (web0),
  .wmask0       (wmask0),
  .addr0        (addr0),
  .csb1         (csb1),
  .addr1        (addr1),
  .core_reset_n (bva_tb.dut.rst_core_n)
);

bind sky130_fd_sc_hd__sdlclkp_4 bva_gate_check u_gate_check (
  .CLK      (CLK),
  .GATE     (GATE),
  .SCE      (SCE),
  .draining (bva_tb.draining)
);

bind bva_void_span bva_span_check u_span_check (
  .clk   (clk),
  .rst_n (rst_n),
  .start (start),
  .done  (done)
);

bind bva_vote_gen bva_vote_gen_check u_vote_gen_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .data_valid (data_valid),
  .a_valid    (a_valid),
  .a_stage    ({a_lane, a_x, a_y, a_abs_x, a_abs_y, a_x_negative, a_y_negative}),
  .b_stage    ({b_lane, b_x, b_y, b_major_x, b_major, b_minor, b_x_negative, b_y_negative})
);

bind bva_analysis bva_center_check u_center_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .center_ready   (center_ready),
  .radius_start   (radius_start),
  .radius_running (u_radius.u_clock_gate.enable)
);
