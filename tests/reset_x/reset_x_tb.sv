`timescale 1ns/1ps

// CLOCK GATE MODEL
// Taken from the statetable of ICGx1_ASAP7_75t_L in the kit's Liberty. IQ
// follows ENA | SE while CLK is low and holds while CLK is high, and GCLK is
// CLK & IQ. An unknown CLK makes IQ unknown unless the new value equals the old.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic iq;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      iq = ENA | SE;
    end else if (CLK !== 1'b1 && iq !== (ENA | SE)) begin
      iq = 1'bx;
    end
  end

  assign GCLK = CLK & iq;

endmodule

module reset_x_tb;

  localparam realtime CORE_HALF = 0.4715;     // 943 ps
  localparam realtime REG_HALF = 10.0;        // 20 ns
  localparam int RESET_CYCLES = 20;           // clk_reg cycles, so both domains see reset
  localparam int CHECK_CYCLES = 200;          // clk_reg cycles, every clk_core cycle within

  // CLOCKS AND IDLE INPUTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #CORE_HALF clk_core = !clk_core;
  always #REG_HALF clk_reg = !clk_reg;

  logic [15:0]  scan_out;
  logic [127:0] pcs_data;
  logic         pcs_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         stat_frame_active;
  logic [1:0]   stat_link_sync;
  logic         stat_abort;
  logic         stat_error;

  csm u_csm (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out),
    .dsi0_data         (32'd0),
    .dsi0_valid        (1'b0),
    .dsi1_data         (32'd0),
    .dsi1_valid        (1'b0),
    .pcs_data          (pcs_data),
    .pcs_valid         (pcs_valid),
    .pcs_ready         (1'b1),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (16'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .stat_frame_active (stat_frame_active),
    .stat_link_sync    (stat_link_sync),
    .stat_abort        (stat_abort),
    .stat_error        (stat_error)
  );

  // SAMPLING
  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after the flops that drive them have settled.
  localparam int OUTPUTS = 7;

  bit checking = 1'b0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic [15:0] last_value [OUTPUTS];

  // A reduction XOR is unknown when any bit is X or Z.
  task automatic sample(input int index, input logic [15:0] value);
    samples[index]++;
    last_value[index] = value;
    if (^value === 1'bx) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample(0, 16'(pcs_valid));
      sample(2, 16'(stat_frame_active));
      sample(3, 16'(stat_link_sync));
      sample(4, 16'(stat_abort));
      sample(5, 16'(stat_error));
      sample(6, scan_out);
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      sample(1, 16'(reg_ack));
    end
  end

  function automatic string output_name(input int index);
    case (index)
      0: return "pcs_valid";
      1: return "reg_ack";
      2: return "stat_frame_active";
      3: return "stat_link_sync";
      4: return "stat_abort";
      5: return "stat_error";
      default: return "scan_out";
    endcase
  endfunction

  // SEQUENCE
  // With +drop_core_reset the core reset is never asserted, which the check
  // must reject.
  initial begin
    int failures;

    $timeformat(-9, 1, " ns", 0);
    if ($test$plusargs("drop_core_reset")) begin
      rst_core_n = 1'b1;
      $display("rst_core_n is left high (bad input)");
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end

    repeat (RESET_CYCLES) @(posedge clk_reg);
    #3;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("resets released at %0t", $realtime);

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk_reg);
    #1;
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        failures++;
        $display("%-18s not sampled", output_name(i));
      end else if (unknown[i] != 0) begin
        failures++;
        $display("%-18s X or Z in %0d of %0d cycles, first at %0t", output_name(i), unknown[i], samples[i], first_unknown[i]);
      end else begin
        $display("%-18s known in all %0d cycles, last value %0h", output_name(i), samples[i], last_value[i]);
      end
    end
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL (%0d outputs)", failures);
    end
    $finish;
  end

endmodule
