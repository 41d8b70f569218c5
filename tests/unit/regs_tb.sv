// Register path: cfg_port with both bridges, core_regs and dac_regs
`timescale 1ns/1fs

module regs_tb;

  localparam int LANES = 8;
  localparam int TIMEOUT = 200;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SCRATCH = 12'h001;
  localparam logic [11:0] ACTIVE = 12'h100;
  localparam logic [11:0] SLICES = 12'h101;
  localparam logic [11:0] DROP_COUNT = 12'h102;
  localparam logic [11:0] OVERFLOW = 12'h103;
  localparam logic [11:0] BAD_TAG = 12'h104;
  localparam logic [11:0] OUTPUT = 12'h800;
  localparam logic [11:0] COUNT = 12'h801;
  localparam logic [11:0] UNDERFLOW = 12'h802;
  localparam logic [11:0] TABLE = 12'h400;

  int passes = 0;
  int failures = 0;
  int cut_outcomes [2] = '{0, 0};

  function automatic logic [11:0] carrier_reg(input int c, input int field);
    return 12'h200 + 12'(8 * c + field);
  endfunction

  function automatic logic [11:0] lane_reg(input int c, input int field);
    return 12'h900 + 12'(8 * c + field);
  endfunction

  // Clocks
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_cfg = 1'b0;

  always #5.0 clk_core = ~clk_core;
  always #4.8828125 clk_dac = ~clk_dac;
  always #20.0 clk_cfg = ~clk_cfg;

  // Resets, released through synchronizers as in the top
  logic rst_core_n = 1'b0;
  logic rst_dac_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_cfg_sync_n;
  logic rst_core_reg_n;
  logic rst_dac_reg_n;
  logic rst_dac_dp_n;

  reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_cfg_sync_n)
  );

  reset_sync u_reset_core_reg (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_reg_n)
  );

  reset_sync u_reset_dac_reg (
    .clk       (clk_dac),
    .rst_in_n  (rst_dac_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_dac_reg_n)
  );

  reset_sync u_reset_dac_dp (
    .clk       (clk_dac),
    .rst_in_n  (rst_core_n & rst_dac_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_dac_dp_n)
  );

  // Register port
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic core_req;
  logic core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic dac_req;
  logic dac_write;
  logic [11:0] dac_addr;
  logic [31:0] dac_wdata;
  logic dac_ack;
  logic [31:0] dac_rdata;

  cfg_port #(.LANES(LANES)) u_cfg_port (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_sync_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .dac_req    (dac_req),
    .dac_write  (dac_write),
    .dac_addr   (dac_addr),
    .dac_wdata  (dac_wdata),
    .dac_ack    (dac_ack),
    .dac_rdata  (dac_rdata)
  );

  // Core register file
  logic [LANES-1:0] carrier_enable;
  logic [17:0] scramble [LANES];
  logic [5:0] rate [LANES];
  logic [LANES-1:0] carrier_active = '0;
  logic ev_slice = 1'b0;
  logic ev_drop = 1'b0;
  logic [LANES-1:0] ev_overflow = '0;
  logic ev_bad_tag = 1'b0;
  logic ev_frame = 1'b0;
  logic ev_dummy = 1'b0;
  logic [3:0] ev_carrier = '0;
  logic tbl_req;
  logic tbl_write;
  logic [8:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic tbl_ack;
  logic [31:0] tbl_rdata;

  core_regs #(.LANES(LANES)) u_core_regs (
    .clk            (clk_core),
    .rst_n          (rst_core_reg_n),
    .reg_req        (core_req),
    .reg_write      (core_write),
    .reg_addr       (core_addr),
    .reg_wdata      (core_wdata),
    .reg_ack        (core_ack),
    .reg_rdata      (core_rdata),
    .carrier_enable (carrier_enable),
    .scramble       (scramble),
    .rate           (rate),
    .carrier_active (carrier_active),
    .ev_slice       (ev_slice),
    .ev_drop        (ev_drop),
    .ev_overflow    (ev_overflow),
    .ev_bad_tag     (ev_bad_tag),
    .ev_frame       (ev_frame),
    .ev_dummy       (ev_dummy),
    .ev_carrier     (ev_carrier),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata)
  );

  // DAC register file
  logic [31:0] count;
  logic [2:0] out_shift;
  logic [LANES-1:0] lane_arm;
  logic [31:0] lane_start [LANES];
  logic [5:0] lane_ratio [LANES];
  logic [15:0] lane_gain [LANES];
  logic [4:0] lane_shift [LANES];
  logic [31:0] lane_freq [LANES];
  logic [LANES-1:0] lane_running = '0;
  logic [LANES-1:0] lane_flush = '0;
  logic [LANES-1:0] ev_underflow = '0;

  dac_regs #(.LANES(LANES)) u_dac_regs (
    .clk          (clk_dac),
    .rst_n        (rst_dac_reg_n),
    .rst_dp_n     (rst_dac_dp_n),
    .reg_req      (dac_req),
    .reg_write    (dac_write),
    .reg_addr     (dac_addr),
    .reg_wdata    (dac_wdata),
    .reg_ack      (dac_ack),
    .reg_rdata    (dac_rdata),
    .count        (count),
    .out_shift    (out_shift),
    .lane_arm     (lane_arm),
    .lane_start   (lane_start),
    .lane_ratio   (lane_ratio),
    .lane_gain    (lane_gain),
    .lane_shift   (lane_shift),
    .lane_freq    (lane_freq),
    .lane_running (lane_running),
    .lane_flush   (lane_flush),
    .ev_underflow (ev_underflow)
  );

  // Symbol table stand-in with a settable answer time
  logic [31:0] table_mem [512];
  int table_latency = 3;
  int table_wait;
  logic table_busy;
  logic table_write;
  logic [8:0] table_addr;
  logic [31:0] table_wdata;
  int table_writes = 0;

  always @(posedge clk_core or negedge rst_core_reg_n) begin
    if (!rst_core_reg_n) begin
      table_busy <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= 1'b0;
      if (tbl_req) begin
        if (table_busy) begin
          $display("FAIL table request while busy");
          failures++;
        end
        table_busy <= 1'b1;
        table_wait <= table_latency;
        table_write <= tbl_write;
        table_addr <= tbl_addr;
        table_wdata <= tbl_wdata;
      end else if (table_busy) begin
        if (table_wait > 1) begin
          table_wait <= table_wait - 1;
        end else begin
          table_busy <= 1'b0;
          tbl_ack <= 1'b1;
          tbl_rdata <= table_mem[table_addr];
          if (table_write) begin
            table_mem[table_addr] <= table_wdata;
            table_writes++;
          end
        end
      end
    end
  end

  // Write counters at the far ends
  int core_writes = 0;
  int dac_writes = 0;
  logic [11:0] last_core_addr;
  logic [11:0] last_dac_addr;

  always @(posedge clk_core) begin
    if (u_core_regs.start && core_write) begin
      core_writes++;
      last_core_addr <= core_addr;
    end
  end

  always @(posedge clk_dac) begin
    if (u_dac_regs.start && dac_write) begin
      dac_writes++;
      last_dac_addr <= dac_addr;
    end
  end

  // Protocol monitors
  logic [31:0] core_rdata_seen;
  logic [31:0] dac_rdata_seen;
  logic core_ack_seen = 1'b0;
  logic dac_ack_seen = 1'b0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_sync_n && cfg_ack) begin
      $display("FAIL cfg_ack high in reset at %0t", $realtime);
      failures++;
    end
  end

  always @(posedge clk_core) begin
    if (core_ack && core_ack_seen && core_rdata !== core_rdata_seen) begin
      $display("FAIL core read data moved under the acknowledge at %0t", $realtime);
      failures++;
    end
    core_ack_seen <= core_ack;
    core_rdata_seen <= core_rdata;
  end

  always @(posedge clk_dac) begin
    if (dac_ack && dac_ack_seen && dac_rdata !== dac_rdata_seen) begin
      $display("FAIL DAC read data moved under the acknowledge at %0t", $realtime);
      failures++;
    end
    dac_ack_seen <= dac_ack;
    dac_rdata_seen <= dac_rdata;
  end

  // Checks
  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %s: read %h, expected %h at %0t", name, seen, expected, $realtime);
    end
  endtask

  // Controller side of the four-phase handshake. The controller drives on
  // the falling edge of clk_cfg and samples there, to stay clear of races.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic acked);
    int cycles;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < TIMEOUT);
    acked = cfg_ack;
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (cfg_ack && cycles < TIMEOUT);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic acked;
    access(1'b1, addr, wdata, rdata, acked);
    if (!acked) begin
      failures++;
      $display("FAIL write %h: no acknowledge", addr);
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic acked;
    string name;
    access(1'b0, addr, '0, rdata, acked);
    name = $sformatf("read %h", addr);
    if (!acked) begin
      failures++;
      $display("FAIL %s: no acknowledge", name);
    end else begin
      check(name, rdata, expected);
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    logic acked;
    access(1'b0, addr, '0, rdata, acked);
    if (!acked) begin
      failures++;
      $display("FAIL read %h: no acknowledge", addr);
    end
  endtask

  // Variable waits in steps of 0.1 ns
  task automatic wait_tenths(input int tenths);
    repeat (tenths) #0.1;
  endtask

  // One core cycle wide, from falling edge to falling edge
  task automatic pulse_core(ref logic strobe);
    @(negedge clk_core);
    strobe = 1'b1;
    @(negedge clk_core);
    strobe = 1'b0;
  endtask

  // Register port reset during a write, d ns after the request rises. The
  // write must land once or not at all, and the port must work afterwards.
  task automatic cut_by_cfg_reset(input logic [11:0] addr, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input real delay, input bit dac);
    int writes_before;
    int writes;
    logic [31:0] rdata;
    writes_before = dac ? dac_writes : core_writes;
    @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_addr = addr;
    cfg_wdata = new_value;
    cfg_req = 1'b1;
    wait_tenths(int'(delay * 10.0));
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    #60.0;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    read_reg(addr, rdata);
    writes = (dac ? dac_writes : core_writes) - writes_before;
    if (writes == 0 && rdata === old_value || writes == 1 && rdata === new_value) begin
      passes++;
      cut_outcomes[writes]++;
    end else begin
      failures++;
      $display("FAIL cut write %h after %0.1f ns: %0d writes, read %h", addr, delay, writes, rdata);
    end
    write_reg(addr, old_value);
    read_check(addr, old_value);
  endtask

  logic [31:0] value;
  logic [31:0] first;
  logic acked;
  int writes_before;
  int table_writes_before;
  int cut_writes;

  initial begin
    // Power-up
    #33.0;
    rst_core_n = 1'b1;
    #17.0;
    rst_dac_n = 1'b1;
    #11.0;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);

    // Local registers
    read_check(ID, {16'h574D, 8'h01, 4'h0, 4'(LANES)});
    read_check(SCRATCH, 32'h0);
    write_reg(SCRATCH, 32'hDEAD_BEEF);
    read_check(SCRATCH, 32'hDEAD_BEEF);
    write_reg(ID, 32'h1234_5678);
    read_check(ID, {16'h574D, 8'h01, 4'h0, 4'(LANES)});
    read_check(12'h002, 32'h0);
    read_check(12'h0FF, 32'h0);

    // Reset values
    for (int c = 0; c < LANES; c++) begin
      read_check(carrier_reg(c, 0), 32'h0);
      read_check(carrier_reg(c, 1), 32'h1);
      read_check(carrier_reg(c, 2), 32'h4);
      read_check(carrier_reg(c, 3), 32'h0);
      read_check(carrier_reg(c, 4), 32'h0);
      read_check(lane_reg(c, 0), 32'h0);
      read_check(lane_reg(c, 1), 32'h4);
      read_check(lane_reg(c, 2), 32'h8000);
      read_check(lane_reg(c, 3), 32'h4);
      read_check(lane_reg(c, 4), 32'h0);
      read_check(lane_reg(c, 5), 32'h0);
    end
    for (int a = 0; a < 5; a++) begin
      read_check(ACTIVE + 12'(a), 32'h0);
    end
    read_check(OUTPUT, 32'h0);
    read_check(UNDERFLOW, 32'h0);
    read_check(12'h105, 32'h0);
    read_check(12'h205, 32'h0);
    read_check(12'h7FF, 32'h0);
    read_check(12'h803, 32'h0);
    read_check(12'h906, 32'h0);
    read_check(12'hFFF, 32'h0);

    // Core settings
    for (int c = 0; c < LANES; c++) begin
      write_reg(carrier_reg(c, 0), 32'hFFFF_FFFE | 32'(c % 2));
      write_reg(carrier_reg(c, 1), 32'hFFFC_0000 | (32'h2_5A5A ^ 32'(c * 32'h1111)));
      write_reg(carrier_reg(c, 2), 32'hFFFF_FFC0 | 32'(c + 5));
    end
    for (int c = 0; c < LANES; c++) begin
      read_check(carrier_reg(c, 0), 32'(c % 2));
      read_check(carrier_reg(c, 1), (32'h2_5A5A ^ 32'(c * 32'h1111)) & 32'h3_FFFF);
      read_check(carrier_reg(c, 2), 32'(c + 5));
      check($sformatf("carrier_enable[%0d]", c), 32'(carrier_enable[c]), 32'(c % 2));
      check($sformatf("scramble[%0d]", c), 32'(scramble[c]), (32'h2_5A5A ^ 32'(c * 32'h1111)) & 32'h3_FFFF);
      check($sformatf("rate[%0d]", c), 32'(rate[c]), 32'(c + 5));
    end
    write_reg(carrier_reg(0, 3), 32'h55);
    read_check(carrier_reg(0, 3), 32'h0);

    // DAC settings
    write_reg(OUTPUT, 32'hFFFF_FFFD);
    read_check(OUTPUT, 32'h5);
    check("out_shift", 32'(out_shift), 32'h5);
    for (int c = 0; c < LANES; c++) begin
      write_reg(lane_reg(c, 1), 32'h100 | 32'(4 + 3 * c));
      write_reg(lane_reg(c, 2), 32'h7_0000 | 32'(16'h4000 + c));
      write_reg(lane_reg(c, 3), 32'hE0 | 32'(c + 1));
      write_reg(lane_reg(c, 4), 32'h1357_9BDF + 32'(c));
      write_reg(lane_reg(c, 5), 32'h0010_0000 * 32'(c + 1));
    end
    for (int c = 0; c < LANES; c++) begin
      read_check(lane_reg(c, 1), 32'(4 + 3 * c));
      read_check(lane_reg(c, 2), 32'(16'h4000 + c));
      read_check(lane_reg(c, 3), 32'(c + 1));
      read_check(lane_reg(c, 4), 32'h1357_9BDF + 32'(c));
      read_check(lane_reg(c, 5), 32'h0010_0000 * 32'(c + 1));
      check($sformatf("lane_ratio[%0d]", c), 32'(lane_ratio[c]), 32'(4 + 3 * c));
      check($sformatf("lane_gain[%0d]", c), 32'(lane_gain[c]), 32'(16'h4000 + c));
      check($sformatf("lane_shift[%0d]", c), 32'(lane_shift[c]), 32'(c + 1));
      check($sformatf("lane_freq[%0d]", c), lane_freq[c], 32'h1357_9BDF + 32'(c));
      check($sformatf("lane_start[%0d]", c), lane_start[c], 32'h0010_0000 * 32'(c + 1));
    end

    // Arm, running and flush
    write_reg(lane_reg(1, 0), 32'h1);
    write_reg(lane_reg(6, 0), 32'hFFFF_FFFF);
    check("lane_arm", 32'(lane_arm), 32'h42);
    read_check(lane_reg(1, 0), 32'h1);
    read_check(lane_reg(6, 0), 32'h1);
    lane_running = 8'h44;
    read_check(lane_reg(2, 0), 32'h3);
    read_check(lane_reg(6, 0), 32'h3);
    @(negedge clk_dac);
    lane_flush = 8'h02;
    @(negedge clk_dac);
    lane_flush = 8'h00;
    check("lane_arm after flush", 32'(lane_arm), 32'h40);
    read_check(lane_reg(1, 0), 32'h0);
    lane_running = 8'h00;
    write_reg(lane_reg(6, 0), 32'h0);
    read_check(lane_reg(6, 0), 32'h0);
    check("lane_arm after stop", 32'(lane_arm), 32'h00);

    // Status counters
    carrier_active = 8'hA5;
    read_check(ACTIVE, 32'hA5);
    carrier_active = 8'h00;
    repeat (5) pulse_core(ev_slice);
    repeat (3) pulse_core(ev_drop);
    ev_carrier = 4'd3;
    repeat (2) pulse_core(ev_frame);
    ev_carrier = 4'd6;
    pulse_core(ev_dummy);
    ev_carrier = 4'd9;
    pulse_core(ev_frame);
    read_check(SLICES, 32'd5);
    read_check(DROP_COUNT, 32'd3);
    for (int c = 0; c < LANES; c++) begin
      read_check(carrier_reg(c, 3), c == 3 ? 32'd2 : 32'd0);
      read_check(carrier_reg(c, 4), c == 6 ? 32'd1 : 32'd0);
    end

    // Counter carry across the halves
    @(negedge clk_core);
    force u_core_regs.slices = 32'h0001_FFFE;
    @(negedge clk_core);
    release u_core_regs.slices;
    repeat (3) pulse_core(ev_slice);
    read_check(SLICES, 32'h0002_0001);
    @(negedge clk_core);
    force u_core_regs.slices = 32'hFFFF_FFFF;
    @(negedge clk_core);
    release u_core_regs.slices;
    pulse_core(ev_slice);
    read_check(SLICES, 32'h0000_0000);

    // Sample counter moves between reads
    read_reg(COUNT, first);
    read_reg(COUNT, value);
    if (value - first > 32'd10 && value - first < 32'd200) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL COUNT went from %h to %h", first, value);
    end

    // Sticky flags
    @(negedge clk_core);
    ev_overflow = 8'h24;
    ev_bad_tag = 1'b1;
    @(negedge clk_core);
    ev_overflow = 8'h00;
    ev_bad_tag = 1'b0;
    @(negedge clk_dac);
    ev_underflow = 8'h81;
    @(negedge clk_dac);
    ev_underflow = 8'h00;
    read_check(OVERFLOW, 32'h24);
    read_check(BAD_TAG, 32'h1);
    read_check(UNDERFLOW, 32'h81);
    write_reg(OVERFLOW, 32'h0);
    write_reg(BAD_TAG, 32'h0);
    write_reg(UNDERFLOW, 32'h0);
    read_check(OVERFLOW, 32'h24);
    read_check(BAD_TAG, 32'h1);
    read_check(UNDERFLOW, 32'h81);
    write_reg(OVERFLOW, 32'hFFFF_FF04);
    write_reg(UNDERFLOW, 32'h80);
    read_check(OVERFLOW, 32'h20);
    read_check(UNDERFLOW, 32'h01);
    write_reg(OVERFLOW, 32'hFFFF_FFFF);
    write_reg(BAD_TAG, 32'h1);
    write_reg(UNDERFLOW, 32'hFFFF_FFFF);
    read_check(OVERFLOW, 32'h0);
    read_check(BAD_TAG, 32'h0);
    read_check(UNDERFLOW, 32'h0);

    // Symbol table
    for (int a = 0; a < 512; a++) begin
      table_mem[a] = 32'hA000_0000 + 32'(a);
    end
    table_writes_before = table_writes;
    write_reg(TABLE + 12'd5, 32'h0123_4567);
    write_reg(TABLE + 12'h1FF, 32'hCAFE_F00D);
    read_check(TABLE + 12'd5, 32'h0123_4567);
    read_check(TABLE + 12'h1FF, 32'hCAFE_F00D);
    read_check(TABLE + 12'd6, 32'hA000_0006);
    check("table writes", 32'(table_writes - table_writes_before), 32'd2);
    check("table entry 5", table_mem[5], 32'h0123_4567);

    // Core register access while the core is in reset waits and lands once
    rst_core_n = 1'b0;
    #100.0;
    writes_before = core_writes;
    fork
      access(1'b1, carrier_reg(2, 1), 32'h2_AAAA, value, acked);
      begin
        #2000.0;
        check("no core ack in reset", {31'd0, cfg_ack}, 32'h0);
        check("no core write in reset", 32'(core_writes - writes_before), 32'h0);
        rst_core_n = 1'b1;
      end
    join
    check("core write after reset acknowledged", {31'd0, acked}, 32'h1);
    check("core writes after reset", 32'(core_writes - writes_before), 32'h1);
    read_check(carrier_reg(2, 1), 32'h2_AAAA);
    read_check(carrier_reg(3, 1), 32'h1);
    read_check(carrier_reg(3, 2), 32'h4);
    read_check(carrier_reg(3, 0), 32'h0);
    read_check(SLICES, 32'h0);
    read_check(lane_reg(3, 2), 32'(16'h4000 + 3));
    read_check(OUTPUT, 32'h5);

    // DAC register access while the DAC is in reset
    rst_dac_n = 1'b0;
    #100.0;
    writes_before = dac_writes;
    fork
      access(1'b1, lane_reg(4, 4), 32'h0BAD_F00D, value, acked);
      begin
        #2000.0;
        check("no DAC ack in reset", {31'd0, cfg_ack}, 32'h0);
        check("no DAC write in reset", 32'(dac_writes - writes_before), 32'h0);
        rst_dac_n = 1'b1;
      end
    join
    check("DAC write after reset acknowledged", {31'd0, acked}, 32'h1);
    check("DAC writes after reset", 32'(dac_writes - writes_before), 32'h1);
    read_check(lane_reg(4, 4), 32'h0BAD_F00D);
    read_check(lane_reg(3, 4), 32'h0);
    read_check(lane_reg(3, 2), 32'h8000);
    read_check(OUTPUT, 32'h0);
    read_check(carrier_reg(2, 1), 32'h2_AAAA);

    // Sample counter restarts at 0 in the first cycle after the datapath reset
    rst_core_n = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    @(posedge rst_dac_dp_n);
    #0.1;
    check("COUNT first cycle", count, 32'd0);
    @(posedge clk_dac);
    #0.1;
    check("COUNT second cycle", count, 32'd1);
    repeat (10) @(posedge clk_dac);
    #0.1;
    check("COUNT after 11 cycles", count, 32'd11);

    // Requests that rise around the moment the far side leaves reset: first
    // with the request up before the release, then with the release first
    for (int k = 0; k < 16; k++) begin
      rst_core_n = 1'b0;
      #80.0;
      writes_before = core_writes;
      if (k < 8) begin
        fork
          access(1'b1, carrier_reg(1, 2), 32'(10 + k), value, acked);
          begin
            @(negedge clk_cfg);
            wait_tenths(5 + 53 * k);
            rst_core_n = 1'b1;
          end
        join
      end else begin
        @(negedge clk_cfg);
        wait_tenths(5 + 53 * (k - 8));
        rst_core_n = 1'b1;
        access(1'b1, carrier_reg(1, 2), 32'(10 + k), value, acked);
      end
      check("core first cycle ack", {31'd0, acked}, 32'h1);
      check("core first cycle writes", 32'(core_writes - writes_before), 32'h1);
      read_check(carrier_reg(1, 2), 32'(10 + k));
    end

    for (int k = 0; k < 16; k++) begin
      rst_dac_n = 1'b0;
      #80.0;
      writes_before = dac_writes;
      if (k < 8) begin
        fork
          access(1'b1, lane_reg(2, 3), 32'(k), value, acked);
          begin
            @(negedge clk_cfg);
            wait_tenths(5 + 53 * k);
            rst_dac_n = 1'b1;
          end
        join
      end else begin
        @(negedge clk_cfg);
        wait_tenths(5 + 53 * (k - 8));
        rst_dac_n = 1'b1;
        access(1'b1, lane_reg(2, 3), 32'(k), value, acked);
      end
      check("DAC first cycle ack", {31'd0, acked}, 32'h1);
      check("DAC first cycle writes", 32'(dac_writes - writes_before), 32'h1);
      read_check(lane_reg(2, 3), 32'(k));
    end

    // Register port: request raised with the reset release, and in the
    // first cycle after the synchronized release
    rst_cfg_n = 1'b0;
    #45.0;
    @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_addr = carrier_reg(4, 1);
    cfg_wdata = 32'h1_2345;
    cfg_req = 1'b1;
    rst_cfg_n = 1'b1;
    while (!cfg_ack) @(negedge clk_cfg);
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge clk_cfg);
    read_check(carrier_reg(4, 1), 32'h1_2345);
    read_check(SCRATCH, 32'h0);

    rst_cfg_n = 1'b0;
    #45.0;
    rst_cfg_n = 1'b1;
    @(posedge rst_cfg_sync_n);
    cfg_write = 1'b0;
    cfg_addr = ID;
    cfg_req = 1'b1;
    while (!cfg_ack) @(negedge clk_cfg);
    check("ID in first cycle", cfg_rdata, {16'h574D, 8'h01, 4'h0, 4'(LANES)});
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge clk_cfg);

    // Register port reset in the middle of core and DAC writes
    for (int step = 0; step < 60; step++) begin
      cut_by_cfg_reset(carrier_reg(5, 1), 32'h0_0001, 32'h3_C3C3, 0.5 + 3.7 * step, 1'b0);
    end
    for (int step = 0; step < 60; step++) begin
      cut_by_cfg_reset(lane_reg(3, 4), 32'h0, 32'h8765_4321, 0.5 + 3.7 * step, 1'b1);
    end

    $display("regs_tb: cut writes that landed %0d, dropped %0d", cut_outcomes[1], cut_outcomes[0]);
    if (cut_outcomes[0] == 0 || cut_outcomes[1] == 0) begin
      failures++;
      $display("FAIL cut writes did not reach both outcomes");
    end

    // Register port reset under a slow table write, then a new request at
    // once. The old write lands once, and the new read is served by itself.
    table_latency = 40;
    table_writes_before = table_writes;
    @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_addr = TABLE + 12'd77;
    cfg_wdata = 32'h7777_7777;
    cfg_req = 1'b1;
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    #45.0;
    rst_cfg_n = 1'b1;
    access(1'b0, TABLE + 12'd78, '0, value, acked);
    check("table read after cut write", value, 32'hA000_004E);
    check("table writes after cut", 32'(table_writes - table_writes_before), 32'h1);
    table_latency = 3;
    read_check(TABLE + 12'd77, 32'h7777_7777);

    // Back-to-back accesses across the domains
    for (int n = 0; n < 16; n++) begin
      write_reg(SCRATCH, 32'(n * 3));
      write_reg(carrier_reg(n % LANES, 2), 32'(n % 64));
      write_reg(lane_reg(n % LANES, 1), 32'(n + 4));
      read_check(carrier_reg(n % LANES, 2), 32'(n % 64));
      read_check(lane_reg(n % LANES, 1), 32'(n + 4));
      read_check(SCRATCH, 32'(n * 3));
    end

    $display("regs_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "regs_tb: timeout");
  end

endmodule
