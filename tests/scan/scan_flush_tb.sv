// Scan flush of the stitched netlist: a pattern shifted through every chain at 100 MHz
module scan_flush_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 300;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_ERRORS_SHOWN = 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic trc_a_valid;
  logic [255:0] trc_a_data;
  logic [15:0] trc_a_tag;
  logic trc_b_valid;
  logic [255:0] trc_b_data;
  logic [15:0] trc_b_tag;
  logic [3:0] xtrig_out;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  d2dcap dut (
    .clk(clk),
    .rst_n(rst_n),
    .trc_a_valid(trc_a_valid),
    .trc_a_ready(1'b1),
    .trc_a_data(trc_a_data),
    .trc_a_tag(trc_a_tag),
    .trc_b_valid(trc_b_valid),
    .trc_b_ready(1'b1),
    .trc_b_data(trc_b_data),
    .trc_b_tag(trc_b_tag),
    .xtrig_in(4'h0),
    .xtrig_out(xtrig_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'h3),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table from the netlist: length and output polarity of each chain
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  logic history [CHAINS][MAX_LENGTH + EXTRA_CYCLES + 8];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int errors = 0;
  int unsigned pattern [CHAINS];

  task automatic read_table();
    string path;
    int handle;
    int chain;
    int chain_length;
    int polarity;
    string rest;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "chain table %s cannot be read", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -1;
    end
    while ($fscanf(handle, "%d %d %d", chain, chain_length, polarity) == 3) begin
      void'($fgets(rest, handle));
      if (chain >= 0 && chain < CHAINS && chain_length > 0 && chain_length <= MAX_LENGTH) begin
        length[chain] = chain_length;
        inverted[chain] = polarity;
      end
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        $fatal(1, "chain table %s has no usable row for chain %0d", path, i);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
  endtask

  // Test clocks: clk and hclk at 100 MHz in phase, as the tester drives them
  initial begin
    #(5000);
    forever begin
      clk = 1'b1;
      hclk = 1'b1;
      #(5000);
      clk = 1'b0;
      hclk = 1'b0;
      #(5000);
    end
  end

  initial begin
    int cycles;
    logic expected;
    read_table();
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = 32'h9E37_79B9 * (i + 1);
      mismatches[i] = 0;
      compared[i] = 0;
    end
    cycles = longest + EXTRA_CYCLES;

    // At each falling edge: judge scan_out against the bit shifted in a chain length ago,
    // then present the next bit
    for (int m = 0; m < cycles; m++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (m >= length[i]) begin
          expected = history[i][m - length[i]] ^ inverted[i][0];
          compared[i] = compared[i] + 1;
          if (scan_out[i] !== expected) begin
            mismatches[i] = mismatches[i] + 1;
            if (mismatches[i] <= MAX_ERRORS_SHOWN) begin
              $display("SCAN ERROR chain %0d cycle %0d: scan_out %b, expected %b", i, m, scan_out[i], expected);
            end
          end
        end
        pattern[i] = pattern[i] ^ (pattern[i] << 13);
        pattern[i] = pattern[i] ^ (pattern[i] >> 17);
        pattern[i] = pattern[i] ^ (pattern[i] << 5);
        history[i][m] = pattern[i][7];
        scan_in[i] = pattern[i][7];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d flops, %s output, %4d bits compared, %0d mismatches", i, length[i],
               inverted[i] ? "inverted" : "true", compared[i], mismatches[i]);
      if (mismatches[i] != 0 || compared[i] < EXTRA_CYCLES) begin
        errors = errors + 1;
      end
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL (%0d chains)", errors);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
