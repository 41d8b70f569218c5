// Input regions in four 512-word banks, written by the frame port and read by the mapper.
//
// Each carrier has a read pointer into its own region. A read returns its
// word two cycles after rd_req, through one capture register per bank. The
// level counts a written word from the cycle after wr_count steps. The
// macro stores the word in the middle of that cycle, and a read issued then
// reaches the array half a cycle later, so it finds the word.
module input_buffer #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ib_we,
  input  logic [10:0]  ib_waddr,
  input  logic [31:0]  ib_wdata,
  input  logic [11:0]  wr_count [LANES],
  input  logic [LANES-1:0] region_clear,

  input  logic         rd_req,
  input  logic [3:0]   rd_carrier,
  output logic         rd_valid,
  output logic [31:0]  rd_data,
  output logic [11:0]  rd_count [LANES],
  output logic [11:0]  level [LANES]
);

  localparam int REGION = wm_pkg::region_words(LANES);

  logic [10:0] read_addr [LANES];
  logic [11:0] wr_seen [LANES];
  logic [10:0] sel_addr;
  logic [LANES-1:0] read_hit;

  always_comb begin
    sel_addr = '0;
    for (int c = 0; c < LANES; c++) begin
      read_hit[c] = rd_req && (rd_carrier == 4'(c));
      if (rd_carrier == 4'(c)) begin
        sel_addr = read_addr[c];
      end
    end
  end

  // Banks
  logic [31:0] bank_rdata [4];
  logic [31:0] bank_capture [4];
  logic [31:0] unused_rdata0 [4];

  sram_512x32 u_ib0 (
    .clk0   (clk),
    .cs0    (ib_we && (ib_waddr[10:9] == 2'd0)),
    .we0    (1'b1),
    .addr0  (ib_waddr[8:0]),
    .wdata0 (ib_wdata),
    .rdata0 (unused_rdata0[0]),
    .clk1   (clk),
    .cs1    (rd_req && (sel_addr[10:9] == 2'd0)),
    .addr1  (sel_addr[8:0]),
    .rdata1 (bank_rdata[0])
  );

  sram_512x32 u_ib1 (
    .clk0   (clk),
    .cs0    (ib_we && (ib_waddr[10:9] == 2'd1)),
    .we0    (1'b1),
    .addr0  (ib_waddr[8:0]),
    .wdata0 (ib_wdata),
    .rdata0 (unused_rdata0[1]),
    .clk1   (clk),
    .cs1    (rd_req && (sel_addr[10:9] == 2'd1)),
    .addr1  (sel_addr[8:0]),
    .rdata1 (bank_rdata[1])
  );

  sram_512x32 u_ib2 (
    .clk0   (clk),
    .cs0    (ib_we && (ib_waddr[10:9] == 2'd2)),
    .we0    (1'b1),
    .addr0  (ib_waddr[8:0]),
    .wdata0 (ib_wdata),
    .rdata0 (unused_rdata0[2]),
    .clk1   (clk),
    .cs1    (rd_req && (sel_addr[10:9] == 2'd2)),
    .addr1  (sel_addr[8:0]),
    .rdata1 (bank_rdata[2])
  );

  sram_512x32 u_ib3 (
    .clk0   (clk),
    .cs0    (ib_we && (ib_waddr[10:9] == 2'd3)),
    .we0    (1'b1),
    .addr0  (ib_waddr[8:0]),
    .wdata0 (ib_wdata),
    .rdata0 (unused_rdata0[3]),
    .clk1   (clk),
    .cs1    (rd_req && (sel_addr[10:9] == 2'd3)),
    .addr1  (sel_addr[8:0]),
    .rdata1 (bank_rdata[3])
  );

  // Capture at the read pins, no reset
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_capture[b] <= bank_rdata[b];
    end
  end

  // Read return
  logic       valid_d1;
  logic [1:0] bank_d1;
  logic [1:0] bank_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      rd_valid <= 1'b0;
      bank_d1 <= '0;
      bank_d2 <= '0;
    end else begin
      valid_d1 <= rd_req;
      rd_valid <= valid_d1;
      bank_d1 <= sel_addr[10:9];
      bank_d2 <= bank_d1;
    end
  end

  assign rd_data = bank_capture[bank_d2];

  // Pointers and level per carrier
  for (genvar c = 0; c < LANES; c++) begin : g_carrier
    localparam logic [10:0] FIRST = 11'(c * REGION);
    localparam logic [10:0] LAST = 11'(c * REGION + REGION - 1);

    logic write_step;

    assign write_step = (wr_count[c] != wr_seen[c]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_addr[c] <= FIRST;
        rd_count[c] <= '0;
        wr_seen[c] <= '0;
        level[c] <= '0;
      end else if (region_clear[c]) begin
        read_addr[c] <= FIRST;
        rd_count[c] <= '0;
        wr_seen[c] <= '0;
        level[c] <= '0;
      end else begin
        wr_seen[c] <= wr_count[c];

        if (read_hit[c]) begin
          read_addr[c] <= (read_addr[c] == LAST) ? FIRST : read_addr[c] + 11'd1;
          rd_count[c] <= rd_count[c] + 12'd1;
        end

        case ({write_step, read_hit[c]})
          2'b10: level[c] <= level[c] + 12'd1;
          2'b01: level[c] <= level[c] - 12'd1;
          default: ;
        endcase
      end
    end
  end

endmodule
