// Register port
//
// The port serves one four-phase transfer at a time on clk_cfg. ID and
// SCRATCH answer here. Core (0x100 to 0x7FF) and DAC (0x800 to 0xFFF)
// addresses go over a bridge: we hold the request fields, raise the bridge
// request as a level and wait for the far side's acknowledge through a
// two-flop synchronizer, then drop the request and acknowledge the controller.
module cfg_port #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,

  output logic        dac_req,
  output logic        dac_write,
  output logic [11:0] dac_addr,
  output logic [31:0] dac_wdata,
  input  logic        dac_ack,
  input  logic [31:0] dac_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h574D, 8'h01, 4'h0, 4'(LANES)};

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    DAC,
    DONE
  } state_t;

  state_t state;
  logic [31:0] scratch;
  logic held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic core_ack_sync;
  logic dac_ack_sync;
  logic local_hit;
  logic dac_hit;
  logic [31:0] local_rdata;

  // Acknowledge synchronizers
  sync_2ff #(.WIDTH(1)) u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_dac_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dac_ack),
    .q     (dac_ack_sync)
  );

  // Address decode
  assign local_hit = cfg_addr[11:8] == 4'h0;
  assign dac_hit = cfg_addr[11];

  always_comb begin
    local_rdata = '0;
    if (cfg_addr == 12'h000) begin
      local_rdata = ID_VALUE;
    end else if (cfg_addr == 12'h001) begin
      local_rdata = scratch;
    end
  end

  // Held request fields, shared by both bridges. They have no reset, so a
  // register port reset cannot change what a far side is about to sample.
  always_ff @(posedge clk) begin
    if (state == IDLE && cfg_req) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  assign core_write = held_write;
  assign core_addr = held_addr;
  assign core_wdata = held_wdata;
  assign dac_write = held_write;
  assign dac_addr = held_addr;
  assign dac_wdata = held_wdata;

  // Transfer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_req <= 1'b0;
      dac_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      scratch <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req) begin
            if (local_hit) begin
              if (cfg_write && cfg_addr == 12'h001) begin
                scratch <= cfg_wdata;
              end
              cfg_rdata <= cfg_write ? '0 : local_rdata;
              cfg_ack <= 1'b1;
              state <= DONE;
            end else if (dac_hit) begin
              // A bridge starts only once its previous acknowledge has fallen
              if (!dac_ack_sync) begin
                dac_req <= 1'b1;
                state <= DAC;
              end
            end else if (!core_ack_sync) begin
              core_req <= 1'b1;
              state <= CORE;
            end
          end
        end

        CORE: begin
          // core_rdata has been still since the far side raised its acknowledge
          if (core_ack_sync) begin
            core_req <= 1'b0;
            cfg_rdata <= held_write ? '0 : core_rdata;
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end

        DAC: begin
          if (dac_ack_sync) begin
            dac_req <= 1'b0;
            cfg_rdata <= held_write ? '0 : dac_rdata;
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
