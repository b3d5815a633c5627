// Event link ingress

module aon_event_in
  import aon_pkg::*;
#(
  parameter int LEVELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        links_open,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [95:0] ev_data,
  output logic        accepted,
  output logic        head_valid,
  output logic [3:0]  head_code,
  output logic [6:0]  head_series,
  output logic        head_side,
  output logic [4:0]  head_level,
  output logic [31:0] head_quantity,
  output logic [31:0] head_sequence,
  input  logic        pop
);

  localparam int DEPTH = 2;
  localparam int WIDTH = 4 + 7 + 1 + 5 + 32 + 32;

  logic [95:0]      capture_data;
  logic             capture_valid;
  logic             ready_q;
  logic             ready_seen;
  logic [3:0]       code;
  logic [WIDTH-1:0] packed_event;
  logic [WIDTH-1:0] buffer [DEPTH];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             slot;
  logic [1:0]       kept;

  // Capture the link every cycle
  always_ff @(posedge clk) begin
    capture_data <= ev_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      capture_valid <= ev_valid;
      ready_seen <= ev_ready;
    end
  end

  assign push = capture_valid && ready_seen;
  assign accepted = push;

  // Decode and check the captured packet
  always_comb begin
    code = ST_NONE;
    if (capture_data[95:EV_TYPE_LSB] != EV_TYPE_DEPTH || capture_data[EV_RSVD_MSB:EV_RSVD_LSB] != '0)
      code = ST_BAD_EVENT;
    else if (int'(capture_data[EV_LEVEL_LSB +: 5]) >= LEVELS)
      code = ST_BAD_LEVEL;
  end

  assign packed_event = {code,
                         capture_data[EV_SERIES_LSB +: 7],
                         capture_data[EV_SIDE_BIT],
                         capture_data[EV_LEVEL_LSB +: 5],
                         capture_data[EV_SEQ_LSB +: 32],
                         capture_data[EV_QTY_LSB +: 32]};

  // Hold accepted packets in a two-entry buffer
  always_ff @(posedge clk) begin
    if (pop) begin
      buffer[0] <= buffer[1];
    end
    if (push) begin
      buffer[slot] <= packed_event;
    end
  end

  assign kept = count - {1'b0, pop};
  assign slot = kept[0];
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Keep room for the packet in capture and one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= links_open && (int'(count_next) + int'(ready_q) + 1 <= DEPTH);
    end
  end

  // Close the link on the first edge of the synchronized reset, which
  // clears ready_q only on that edge
  assign ev_ready = ready_q && rst_n;

  assign head_valid = count != 2'd0;
  assign {head_code, head_series, head_side, head_level, head_sequence, head_quantity} = buffer[0];

endmodule
