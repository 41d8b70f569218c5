// Scan shift through every chain of the stitched netlist
//
// One test clock drives all three clock ports with scan_mode and scan_en
// held high and the resets released. Each chain gets 0011 repeated with one
// bit inverted at a position that moves with the chain number, so a chain
// that is a bit short or long, or that comes out on another chain's port,
// shows a mismatch. The lengths come from the stitching report (+chains=).
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 64;
  localparam real HALF_PERIOD = 20.0;

  logic test_clock;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wittenoom_mod dut (
    .clk_core    (test_clock),
    .clk_dac     (test_clock),
    .clk_cfg     (test_clock),
    .rst_core_n  (1'b1),
    .rst_dac_n   (1'b1),
    .rst_cfg_n   (1'b1),
    .frm_valid   (1'b0),
    .frm_ready   (),
    .frm_space   (),
    .frm_data    (32'd0),
    .frm_carrier (4'd0),
    .frm_pls     (8'd0),
    .frm_start   (1'b0),
    .dac_i       (),
    .dac_q       (),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always begin
    test_clock = 1'b0;
    #(HALF_PERIOD);
    test_clock = 1'b1;
    #(HALF_PERIOD);
  end

  function automatic logic pattern(int chain, int index);
    return logic'((index % 4) >= 2) ^ logic'(index == 5 + 3 * chain);
  endfunction

  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Chain table
  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    string domain;
    int flops;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain report %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", chain, domain, flops) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int longest;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=REPORT given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has no length in %s", chain, path);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    scan_mode = 1'b1;
    scan_en = 1'b1;

    // Shift
    // Bit n enters on edge n + 1, so after e edges the last flop of a chain
    // of length L holds bit e - L.
    for (int edge_count = 1; edge_count <= longest + WINDOW; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_count - 1);
      end
      @(posedge test_clock);
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain] && edge_count < length[chain] + WINDOW) begin
          expected = pattern(chain, edge_count - length[chain]);
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_count - length[chain];
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %2d length %5d pass", chain, length[chain]);
      end else begin
        $display("chain %2d length %5d FAIL %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                 mismatches[chain], WINDOW, first_mismatch[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
