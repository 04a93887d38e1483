`timescale 1ns/1ps

`ifdef MUTANT
`include "mutant_enable.svh"
`endif

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5.0;      // 100 MHz on both clocks

  // DESIGN IN TEST MODE
  // Test mode takes the reset pins straight to the logic, and both are held
  // high so that no reset is asserted in the capture cycle.
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  csm u_csm (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (1'b1),
    .rst_reg_n         (1'b1),
    .test_mode         (1'b1),
    .scan_en           (scan_en),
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

`ifdef MUTANT
  // Read data loads on every access, as with request_write stuck at 0.
  // A force takes its value only when it runs in this simulator, so it is
  // repeated on every change of access.
  logic mutant_access;

  assign mutant_access = `MUTANT_ACCESS;

  initial begin
    force `MUTANT_ENABLE = mutant_access;
    forever begin
      @(mutant_access);
      force `MUTANT_ENABLE = mutant_access;
    end
  end
`endif

  // PATTERN
  // Each shift word comes with the clocks that pulse in its cycle (bit 0
  // clk_core, bit 1 clk_reg).
  logic [1:0] shift_clocks [$];
  logic [15:0] shift_word [$];
  logic [15:0] observed [$];
  string shift_file;
  string check_file;

  task automatic shift_cycle(input logic [1:0] clocks, input logic [15:0] value);
    observed.push_back(scan_out);
    scan_in = value;
    #HALF_PERIOD;
    clk_core = clocks[0];
    clk_reg = clocks[1];
    #HALF_PERIOD;
    clk_core = 1'b0;
    clk_reg = 1'b0;
  endtask

  // CHECK GROUPS
  // Each line of the check file names a group, a bit, the chain and the
  // shift-out cycle in which the bit shows, its inversion on the way out and
  // the bit expected in the flop after the capture.
  string group_order [$];
  logic [31:0] group_read [string];
  logic [31:0] group_expected [string];
  int unsigned group_width [string];
  bit passed = 1'b1;

  initial begin
    int file;
    int fields;
    logic [1:0] clocks;
    logic [15:0] value;
    string name;
    int unsigned bit_index;
    int unsigned chain;
    int unsigned cycle;
    int unsigned flip;
    int unsigned wanted;
    int unsigned differ;
    logic [31:0] read_word;
    logic [31:0] expected_word;
    string label;

    if (!$value$plusargs("shift=%s", shift_file) || !$value$plusargs("checks=%s", check_file)) begin
      $fatal(1, "no +shift= or +checks= file given");
    end
    file = $fopen(shift_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", shift_file);
    end
    while ($fscanf(file, "%h %h\n", clocks, value) == 2) begin
      shift_clocks.push_back(clocks);
      shift_word.push_back(value);
    end
    $fclose(file);
    if (shift_word.size() == 0) begin
      $fatal(1, "no shift words in %s", shift_file);
    end

    // SHIFT IN
    foreach (shift_word[i]) begin
      shift_cycle(shift_clocks[i], shift_word[i]);
    end

    // CAPTURE
    // One clk_core edge with scan_en low. clk_reg stays low, so the held
    // request in the register port is left as shifted in.
    #HALF_PERIOD;
    scan_en = 1'b0;
    #HALF_PERIOD;
    clk_core = 1'b1;
    #HALF_PERIOD;
    clk_core = 1'b0;
    #HALF_PERIOD;
    scan_en = 1'b1;

    // SHIFT OUT
    observed.delete();
    foreach (shift_word[i]) begin
      shift_cycle(2'b11, 16'd0);
    end

    // COMPARE
    file = $fopen(check_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", check_file);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %d %d %d %d %d\n", name, bit_index, chain, cycle, flip, wanted);
      if (fields != 6) begin
        $fatal(1, "unparsed line in %s", check_file);
      end
      if (chain >= CHAINS || cycle >= observed.size() || bit_index >= 32) begin
        $fatal(1, "check of %s bit %0d is out of range", name, bit_index);
      end
      if (!group_width.exists(name)) begin
        group_order.push_back(name);
        group_width[name] = 0;
        group_read[name] = 0;
        group_expected[name] = 0;
      end
      group_width[name]++;
      group_read[name][bit_index] = observed[cycle][chain] ^ flip[0];
      group_expected[name][bit_index] = wanted[0];
    end
    $fclose(file);
    if (group_order.size() == 0) begin
      $fatal(1, "no checks in %s", check_file);
    end

    // RESULTS
    foreach (group_order[i]) begin
      name = group_order[i];
      read_word = group_read[name];
      expected_word = group_expected[name];
      differ = $countones(read_word ^ expected_word);
      // The name is padded on its own because a left-justify flag here also
      // applies to the later fields of the format.
      label = $sformatf("%-18s", name);
      $display("check %s %2d flops read 0x%08h expected 0x%08h %s", label, group_width[name], read_word,
               expected_word, differ == 0 ? "PASS" : $sformatf("FAIL (%0d bits differ)", differ));
      if (differ != 0) begin
        passed = 1'b0;
      end
    end
    $display("SCAN-CAPTURE %s", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
