// DAC register file
//
// Holds the output shift, the underflow flags and every lane's settings
// behind the DAC end of the register bridge, and runs the free-running
// sample counter that times the lane starts. The settings are reset by the
// DAC register reset, the counter by the DAC datapath reset. A flush from
// the sample buffer disarms its lane.
module dac_regs #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_dp_n,
  input  logic              hold_n,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic [31:0]       count,
  output logic [2:0]        out_shift,
  output logic [LANES-1:0]  lane_arm,
  output logic [31:0]       lane_start [LANES],
  output logic [5:0]        lane_ratio [LANES],
  output logic [15:0]       lane_gain [LANES],
  output logic [4:0]        lane_shift [LANES],
  output logic [31:0]       lane_freq [LANES],

  input  logic [LANES-1:0]  lane_running,
  input  logic [LANES-1:0]  lane_flush,
  input  logic [LANES-1:0]  ev_underflow
);

  logic start;
  logic [31:0] read_value;
  logic global_hit;
  logic lane_hit;
  logic [2:0] field;
  logic [2:0] lane;
  logic write_strobe;
  logic [LANES-1:0] underflow;
  logic [31:0] count_next;
  logic [31:0] seen_count;
  logic [LANES-1:0] seen_running;
  logic [LANES-1:0] seen_underflow;

  register_bridge u_bridge (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (reg_req),
    .ack        (reg_ack),
    .start      (start),
    .done       (start),
    .done_rdata (read_value),
    .rdata      (reg_rdata)
  );

  // Datapath inputs, each taken into a flop of its own before use and
  // masked by hold_n, which falls a cycle before a reset that the core
  // domain brings in lands on the datapath. The reset clears their sources
  // partway through a cycle, and the mask keeps that change from these
  // flops. COUNT therefore reads the counter one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_count <= '0;
      seen_running <= '0;
      seen_underflow <= '0;
    end else begin
      seen_count <= count & {32{hold_n}};
      seen_running <= lane_running & {LANES{hold_n}};
      seen_underflow <= ev_underflow & {LANES{hold_n}};
    end
  end

  // Address decode
  assign field = reg_addr[2:0];
  assign lane = reg_addr[5:3];
  assign global_hit = reg_addr[11:3] == 9'h100;
  assign lane_hit = reg_addr[11:6] == 6'h24 && 32'(lane) < LANES;
  assign write_strobe = start && reg_write;

  always_comb begin
    read_value = '0;
    if (global_hit) begin
      case (field)
        3'd0: read_value = {29'd0, out_shift};
        3'd1: read_value = seen_count;
        3'd2: read_value = 32'(underflow);
        default: read_value = '0;
      endcase
    end else if (lane_hit) begin
      for (int c = 0; c < LANES; c++) begin
        if (lane == 3'(c)) begin
          case (field)
            3'd0: read_value = {30'd0, seen_running[c], lane_arm[c] | seen_running[c]};
            3'd1: read_value = {26'd0, lane_ratio[c]};
            3'd2: read_value = {16'd0, lane_gain[c]};
            3'd3: read_value = {27'd0, lane_shift[c]};
            3'd4: read_value = lane_freq[c];
            3'd5: read_value = lane_start[c];
            default: read_value = '0;
          endcase
        end
      end
    end
  end

  // Sample counter, 0 in the first cycle after the datapath reset. It is a
  // loop through one register, so its carry goes through a prefix adder.
  prefix_adder #(.WIDTH(32)) u_count_adder (
    .a   (count),
    .b   (32'd0),
    .cin (1'b1),
    .sum (count_next)
  );

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Output shift and underflow flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= '0;
      underflow <= '0;
    end else begin
      if (write_strobe && global_hit && field == 3'd0) begin
        out_shift <= reg_wdata[2:0];
      end
      if (write_strobe && global_hit && field == 3'd2) begin
        underflow <= (underflow & ~reg_wdata[LANES-1:0]) | seen_underflow;
      end else begin
        underflow <= underflow | seen_underflow;
      end
    end
  end

  // Lane settings, a write wins over a flush in the same cycle. The flush
  // is read straight from its flop, masked like the inputs above, so that
  // the lane can never start again in the cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_arm <= '0;
      for (int c = 0; c < LANES; c++) begin
        lane_ratio[c] <= 6'd4;
        lane_gain[c] <= 16'h8000;
        lane_shift[c] <= 5'd4;
        lane_freq[c] <= '0;
        lane_start[c] <= '0;
      end
    end else begin
      lane_arm <= lane_arm & ~(lane_flush & {LANES{hold_n}});
      for (int c = 0; c < LANES; c++) begin
        if (write_strobe && lane_hit && lane == 3'(c)) begin
          case (field)
            3'd0: lane_arm[c] <= reg_wdata[0];
            3'd1: lane_ratio[c] <= reg_wdata[5:0];
            3'd2: lane_gain[c] <= reg_wdata[15:0];
            3'd3: lane_shift[c] <= reg_wdata[4:0];
            3'd4: lane_freq[c] <= reg_wdata;
            3'd5: lane_start[c] <= reg_wdata;
            default: ;
          endcase
        end
      end
    end
  end

endmodule
