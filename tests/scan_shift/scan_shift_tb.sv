`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;      // 100 MHz shift clock on both ports

  // CHAIN TABLE
  // Written by the chain trace: bit 17 marks a clk_reg chain, bit 16 an
  // inverting chain, bits 15:0 the length.
  logic [31:0] chain_word [CHAINS];
  int unsigned length [CHAINS];
  logic [CHAINS-1:0] inversion;
  int unsigned longest = 0;
  string table_file;

  // DESIGN IN SHIFT MODE
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  csm u_csm (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (1'b1),
    .rst_reg_n         (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dsi0_data         (32'd0),
    .dsi0_valid        (1'b0),
    .dsi1_data         (32'd0),
    .dsi1_valid        (1'b0),
    .pcs_data          (),
    .pcs_valid         (),
    .pcs_ready         (1'b0),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (16'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (),
    .reg_rdata         (),
    .stat_frame_active (),
    .stat_link_sync    (),
    .stat_abort        (),
    .stat_error        ()
  );

  // SHIFT AND COMPARE
  // Each cycle, scan_out is sampled and the next word driven while both
  // clocks are low. A bit driven in cycle k must appear at scan_out[i] in
  // cycle k + length[i], inverted where the chain inverts. The sequence is
  // twice the longest chain, and every bit of it is compared on every chain.
  logic [15:0] pushed [$];
  logic [31:0] state = 32'h2545_f491;
  int unsigned wrong [CHAINS];
  int unsigned first_wrong [CHAINS];
  int unsigned compared [CHAINS];
  bit passed = 1'b1;

  initial begin
    int unsigned sequence_length;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no +chains= table given");
    end
    $readmemh(table_file, chain_word);
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = chain_word[i][15:0];
      inversion[i] = chain_word[i][16];
      longest = length[i] > longest ? length[i] : longest;
    end
    sequence_length = 2 * longest;
    for (int i = 0; i < CHAINS; i++) begin
      wrong[i] = 0;
      compared[i] = 0;
    end

    for (int unsigned cycle = 0; cycle < sequence_length + longest + 1; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle - length[i] < sequence_length) begin
          compared[i]++;
          if (scan_out[i] !== (pushed[cycle - length[i]][i] ^ inversion[i])) begin
            if (wrong[i] == 0) begin
              first_wrong[i] = cycle;
            end
            wrong[i]++;
          end
        end
      end

      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pushed.push_back(state[15:0]);
      scan_in = state[15:0];

      #HALF_PERIOD;
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #HALF_PERIOD;
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end

    // RESULTS
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0 || compared[i] < 2 * length[i]) begin
        $display("chain %0d %s %0d FAIL (%0d bits compared)", i, chain_word[i][17] ? "clk_reg" : "clk_core",
                 length[i], compared[i]);
        passed = 1'b0;
      end else if (wrong[i] != 0) begin
        $display("chain %0d %s %0d FAIL (%0d of %0d bits wrong, the first in cycle %0d)", i,
                 chain_word[i][17] ? "clk_reg" : "clk_core", length[i], wrong[i], compared[i], first_wrong[i]);
        passed = 1'b0;
      end else begin
        $display("chain %0d %s %0d PASS (%0d bits)", i, chain_word[i][17] ? "clk_reg" : "clk_core",
                 length[i], compared[i]);
      end
    end
    $display("SCAN-SHIFT %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
