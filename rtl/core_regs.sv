// Core register file
//
// Holds the per-carrier settings, the status counters and the sticky flags
// of the core domain, behind the core end of the register bridge. A register
// access takes effect in the cycle the bridge starts it. A TABLE access is
// passed to the symbol table as a one-cycle request, and the bridge is
// acknowledged when the table answers. A write of 1 to CARRIER is
// acknowledged once the carrier takes words, or at once while the datapath
// is in reset, since the carrier is then enabled before frm_ready rises.
module core_regs #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold_n,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic [LANES-1:0]  carrier_enable,
  output logic [17:0]       scramble [LANES],
  output logic [5:0]        rate [LANES],

  input  logic [LANES-1:0]  carrier_active,
  input  logic [LANES-1:0]  carrier_open,
  input  logic              datapath_up,
  input  logic              ev_slice,
  input  logic              ev_drop,
  input  logic [LANES-1:0]  ev_overflow,
  input  logic              ev_bad_tag,
  input  logic              ev_frame,
  input  logic              ev_dummy,
  input  logic [3:0]        ev_carrier,

  output logic              tbl_req,
  output logic              tbl_write,
  output logic [8:0]        tbl_addr,
  output logic [31:0]       tbl_wdata,
  input  logic              tbl_ack,
  input  logic [31:0]       tbl_rdata
);

  // Split increment, so no carry runs through more than 16 bits
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    low = value[15:0] + 16'd1;
    high = value[31:16] + {15'd0, &value[15:0]};
    return {high, low};
  endfunction

  logic start;
  logic done;
  logic [31:0] read_value;
  logic [31:0] done_rdata;
  logic status_hit;
  logic carrier_hit;
  logic table_hit;
  logic [2:0] field;
  logic [2:0] carrier;
  logic write_strobe;
  logic enable_write;
  logic enable_wait;
  logic enable_taken;

  logic [31:0] slices;
  logic [31:0] drop_count;
  logic [LANES-1:0] overflow;
  logic bad_tag;
  logic [31:0] frames [LANES];
  logic [31:0] dummies [LANES];

  logic [LANES-1:0] seen_active;
  logic [LANES-1:0] seen_open;
  logic             seen_up;
  logic             seen_slice;
  logic             seen_drop;
  logic [LANES-1:0] seen_overflow;
  logic             seen_bad_tag;
  logic             seen_frame;
  logic             seen_dummy;
  logic [3:0]       seen_carrier;

  register_bridge u_bridge (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (reg_req),
    .ack        (reg_ack),
    .start      (start),
    .done       (done),
    .done_rdata (done_rdata),
    .rdata      (reg_rdata)
  );

  // Datapath inputs, each taken into a flop of its own before use and
  // masked by hold_n, which falls a cycle before a reset that the DAC domain
  // brings in lands on the datapath. The reset clears their sources partway
  // through a cycle, and the mask keeps that change from these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_active <= '0;
      seen_open <= '0;
      seen_up <= 1'b0;
      seen_slice <= 1'b0;
      seen_drop <= 1'b0;
      seen_overflow <= '0;
      seen_bad_tag <= 1'b0;
      seen_frame <= 1'b0;
      seen_dummy <= 1'b0;
      seen_carrier <= '0;
    end else begin
      seen_active <= carrier_active & {LANES{hold_n}};
      seen_open <= carrier_open & {LANES{hold_n}};
      seen_up <= datapath_up & hold_n;
      seen_slice <= ev_slice & hold_n;
      seen_drop <= ev_drop & hold_n;
      seen_overflow <= ev_overflow & {LANES{hold_n}};
      seen_bad_tag <= ev_bad_tag & hold_n;
      seen_frame <= ev_frame & hold_n;
      seen_dummy <= ev_dummy & hold_n;
      seen_carrier <= ev_carrier & {4{hold_n}};
    end
  end

  // Address decode
  assign field = reg_addr[2:0];
  assign carrier = reg_addr[5:3];
  assign status_hit = reg_addr[11:3] == 9'h020;
  assign carrier_hit = reg_addr[11:6] == 6'h08 && 32'(carrier) < LANES;
  assign table_hit = reg_addr[11:9] == 3'b010;
  assign write_strobe = start && reg_write;
  assign enable_write = write_strobe && carrier_hit && field == 3'd0 && reg_wdata[0];

  always_comb begin
    read_value = '0;
    if (status_hit) begin
      case (field)
        3'd0: read_value = 32'(seen_active);
        3'd1: read_value = slices;
        3'd2: read_value = drop_count;
        3'd3: read_value = 32'(overflow);
        3'd4: read_value = {31'd0, bad_tag};
        default: read_value = '0;
      endcase
    end else if (carrier_hit) begin
      for (int c = 0; c < LANES; c++) begin
        if (carrier == 3'(c)) begin
          case (field)
            3'd0: read_value = {31'd0, carrier_enable[c]};
            3'd1: read_value = {14'd0, scramble[c]};
            3'd2: read_value = {26'd0, rate[c]};
            3'd3: read_value = frames[c];
            3'd4: read_value = dummies[c];
            default: read_value = '0;
          endcase
        end
      end
    end
  end

  // Bridge completion. The enable's wait starts after the write, and its end
  // reads the carrier's state as the flops above saw it; the bridge holds the
  // address meanwhile.
  always_comb begin
    enable_taken = !seen_up;
    for (int c = 0; c < LANES; c++) begin
      if (carrier == 3'(c) && seen_open[c]) enable_taken = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_wait <= 1'b0;
    end else if (enable_write) begin
      enable_wait <= 1'b1;
    end else if (enable_taken) begin
      enable_wait <= 1'b0;
    end
  end

  assign done = (start && !table_hit && !enable_write) || (enable_wait && enable_taken) || tbl_ack;
  assign done_rdata = tbl_ack ? tbl_rdata : read_value;

  // Table request. The symbol table takes the fields with tbl_req, one
  // cycle after the start, while the bridge still holds them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= start && table_hit;
    end
  end

  assign tbl_write = reg_write;
  assign tbl_addr = reg_addr[8:0];
  assign tbl_wdata = reg_wdata;

  // Carrier settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable <= '0;
      for (int c = 0; c < LANES; c++) begin
        scramble[c] <= 18'h00001;
        rate[c] <= 6'd4;
      end
    end else if (write_strobe && carrier_hit) begin
      for (int c = 0; c < LANES; c++) begin
        if (carrier == 3'(c)) begin
          case (field)
            3'd0: carrier_enable[c] <= reg_wdata[0];
            3'd1: scramble[c] <= reg_wdata[17:0];
            3'd2: rate[c] <= reg_wdata[5:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slices <= '0;
      drop_count <= '0;
    end else begin
      if (seen_slice) begin
        slices <= increment(slices);
      end
      if (seen_drop) begin
        drop_count <= increment(drop_count);
      end
    end
  end

  for (genvar c = 0; c < LANES; c++) begin : g_carrier_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frames[c] <= '0;
        dummies[c] <= '0;
      end else begin
        if (seen_frame && seen_carrier == 4'(c)) begin
          frames[c] <= increment(frames[c]);
        end
        if (seen_dummy && seen_carrier == 4'(c)) begin
          dummies[c] <= increment(dummies[c]);
        end
      end
    end
  end

  // Sticky flags, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= '0;
      bad_tag <= 1'b0;
    end else begin
      if (write_strobe && status_hit && field == 3'd3) begin
        overflow <= (overflow & ~reg_wdata[LANES-1:0]) | seen_overflow;
      end else begin
        overflow <= overflow | seen_overflow;
      end
      if (write_strobe && status_hit && field == 3'd4) begin
        bad_tag <= (bad_tag & ~reg_wdata[0]) | seen_bad_tag;
      end else begin
        bad_tag <= bad_tag | seen_bad_tag;
      end
    end
  end

endmodule
