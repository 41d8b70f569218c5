// Frame port: tag check, drop rules and writes into each carrier's region.
//
// Every transfer is registered at the port and decided in the next cycle,
// where it is either written at the carrier's write pointer or dropped.
// The region level is kept here as an up/down count (writes up, reads seen
// as steps of rd_count down), so frm_space needs no wide subtraction. It
// counts the word transferred in the same cycle, and sees a read one cycle
// after rd_count steps. A carrier waits for a descriptor in every cycle in
// which it takes no words, so the first word that it can take must carry
// frm_start.
module frame_input #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_port_n,

  input  logic              frm_valid,
  input  logic [31:0]       frm_data,
  input  logic [3:0]        frm_carrier,
  input  logic [7:0]        frm_pls,
  input  logic              frm_start,
  output logic              frm_ready,
  output logic [LANES-1:0]  frm_space,

  input  logic [LANES-1:0]  carrier_open,
  input  logic [LANES-1:0]  region_clear,
  input  logic [11:0]       rd_count [LANES],
  output logic [11:0]       wr_count [LANES],

  output logic              ib_we,
  output logic [10:0]       ib_waddr,
  output logic [31:0]       ib_wdata,

  output logic              ev_drop,
  output logic [LANES-1:0]  ev_overflow,
  output logic              ev_bad_tag
);

  localparam int REGION = wm_pkg::region_words(LANES);

  // Port registers
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_carrier;
  logic [7:0]  in_pls;
  logic        in_start;

  // frm_ready falls as either datapath reset pin falls, between edges. A word
  // that in_valid takes as it falls is cleared by the datapath reset, which
  // lands on the next edge, before any event of it reaches the register file.
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      frm_ready <= 1'b0;
    end else begin
      frm_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_carrier <= '0;
      in_pls <= '0;
      in_start <= 1'b0;
    end else begin
      in_valid <= frm_valid && frm_ready;
      in_data <= frm_data;
      in_carrier <= frm_carrier;
      in_pls <= frm_pls;
      in_start <= frm_start;
    end
  end

  // Per-carrier state
  logic [10:0] write_addr [LANES];
  logic [11:0] region_level [LANES];
  logic [11:0] rd_seen [LANES];
  logic [LANES-1:0] awaiting;

  // Decision
  logic             tag_ok;
  logic             sel_active;
  logic             sel_awaiting;
  logic             sel_full;
  logic [10:0]      sel_addr;
  logic             accept;
  logic             overflow;
  logic [LANES-1:0] write_hit;

  always_comb begin
    sel_active = 1'b0;
    sel_awaiting = 1'b0;
    sel_full = 1'b0;
    sel_addr = '0;
    for (int c = 0; c < LANES; c++) begin
      if (in_carrier == 4'(c)) begin
        sel_active = carrier_open[c];
        sel_awaiting = awaiting[c];
        sel_full = (region_level[c] >= 12'(REGION));
        sel_addr = write_addr[c];
      end
    end
  end

  assign tag_ok = (in_carrier < 4'(LANES));
  assign overflow = in_valid && tag_ok && sel_active && !(sel_awaiting && !in_start) && sel_full;
  assign accept = in_valid && tag_ok && sel_active && !(sel_awaiting && !in_start) && !sel_full;

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      write_hit[c] = accept && (in_carrier == 4'(c));
    end
  end

  // Buffer write and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_we <= 1'b0;
      ib_waddr <= '0;
      ib_wdata <= '0;
      ev_drop <= 1'b0;
      ev_bad_tag <= 1'b0;
      ev_overflow <= '0;
    end else begin
      ib_we <= accept;
      ib_waddr <= sel_addr;
      ib_wdata <= in_start ? {in_data[31:8], in_pls} : in_data;
      ev_drop <= in_valid && !accept;
      ev_bad_tag <= in_valid && !tag_ok;
      for (int c = 0; c < LANES; c++) begin
        ev_overflow[c] <= overflow && (in_carrier == 4'(c));
      end
    end
  end

  // Pointers, level and space per carrier
  for (genvar c = 0; c < LANES; c++) begin : g_carrier
    localparam logic [10:0] FIRST = 11'(c * REGION);
    localparam logic [10:0] LAST = 11'(c * REGION + REGION - 1);

    logic read_step;
    logic port_hit;
    logic below_3;
    logic below_4;
    logic below_5;
    logic below_6;
    logic space_next;

    assign read_step = (rd_count[c] != rd_seen[c]);

    // Word at the port that will be written; kept to a few gates after the pins
    assign port_hit = frm_valid && frm_ready && (frm_carrier == 4'(c)) && carrier_open[c]
                   && (frm_start || !awaiting[c]);

    // Room of four after this cycle, from compares on the current level
    assign below_3 = (region_level[c] <= 12'(REGION - 3));
    assign below_4 = (region_level[c] <= 12'(REGION - 4));
    assign below_5 = (region_level[c] <= 12'(REGION - 5));
    assign below_6 = (region_level[c] <= 12'(REGION - 6));

    always_comb begin
      case ({write_hit[c], port_hit, read_step})
        3'b001: space_next = below_3;
        3'b100, 3'b010: space_next = below_5;
        3'b110: space_next = below_6;
        3'b111: space_next = below_5;
        default: space_next = below_4;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_addr[c] <= FIRST;
        wr_count[c] <= '0;
        region_level[c] <= '0;
        rd_seen[c] <= '0;
        awaiting[c] <= 1'b1;
        frm_space[c] <= 1'b1;
      end else if (region_clear[c]) begin
        write_addr[c] <= FIRST;
        wr_count[c] <= '0;
        region_level[c] <= '0;
        rd_seen[c] <= '0;
        awaiting[c] <= 1'b1;
        frm_space[c] <= 1'b1;
      end else begin
        rd_seen[c] <= rd_count[c];
        frm_space[c] <= space_next;

        if (write_hit[c]) begin
          write_addr[c] <= (write_addr[c] == LAST) ? FIRST : write_addr[c] + 11'd1;
          wr_count[c] <= wr_count[c] + 12'd1;
        end

        case ({write_hit[c], read_step})
          2'b10: region_level[c] <= region_level[c] + 12'd1;
          2'b01: region_level[c] <= region_level[c] - 12'd1;
          default: ;
        endcase

        if (!carrier_open[c]) begin
          awaiting[c] <= 1'b1;
        end else if (write_hit[c] && in_start) begin
          awaiting[c] <= 1'b0;
        end
      end
    end
  end

endmodule
