// Order link ingress and configuration registers

module aon_order_in
  import aon_pkg::*;
#(
  parameter int LEVELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        links_open,
  input  logic        ord_valid,
  output logic        ord_ready,
  input  logic [95:0] ord_data,
  output logic        accepted,
  output logic        head_valid,
  output logic [2:0]  head_kind,
  output logic [3:0]  head_code,
  output logic [6:0]  head_series,
  output logic        head_side,
  output logic [4:0]  head_limit,
  output logic [31:0] head_size,
  output logic [47:0] head_id,
  input  logic        pop,
  input  logic        config_apply,
  input  logic [6:0]  event_series,
  output logic        halt_of_event,
  output logic        halt_of_order,
  output logic [4:0]  partition
);

  localparam int DEPTH = 2;
  localparam int WIDTH = 3 + 4 + 7 + 1 + 5 + 32 + 48;

  logic [95:0]      capture_data;
  logic             capture_valid;
  logic             ready_q;
  logic             ready_seen;
  logic [2:0]       kind;
  logic [3:0]       code;
  logic [WIDTH-1:0] packed_order;
  logic [WIDTH-1:0] buffer [DEPTH];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [1:0]       kept;
  logic             slot;
  logic             push;
  logic [127:0]     halt;

  // Capture the link every cycle
  always_ff @(posedge clk) begin
    capture_data <= ord_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      capture_valid <= ord_valid;
      ready_seen <= ord_ready;
    end
  end

  assign push = capture_valid && ready_seen;
  assign accepted = push;

  // Decode the packet type and check an add
  always_comb begin
    kind = OK_REJECT;
    code = ST_BAD_ORDER;
    case (capture_data[95:ORD_TYPE_LSB])
      OT_ADD: begin
        kind = OK_ADD;
        if (capture_data[ORD_SIZE_LSB +: 32] == '0)
          code = ST_BAD_SIZE;
        else if (int'(capture_data[ORD_LIMIT_LSB +: 5]) >= LEVELS)
          code = ST_BAD_LIMIT;
        else
          code = ST_NONE;
        if (code != ST_NONE)
          kind = OK_REJECT;
      end
      OT_CANCEL: begin
        kind = OK_CANCEL;
        code = ST_NONE;
      end
      OT_PARTITION: begin
        kind = OK_PARTITION;
        code = ST_NONE;
      end
      OT_HALT: begin
        kind = OK_HALT;
        code = ST_NONE;
      end
      OT_RESUME: begin
        kind = OK_RESUME;
        code = ST_NONE;
      end
      default: begin
        kind = OK_REJECT;
        code = ST_BAD_ORDER;
      end
    endcase
  end

  assign packed_order = {kind,
                         code,
                         capture_data[ORD_SERIES_LSB +: 7],
                         capture_data[ORD_SIDE_BIT],
                         capture_data[ORD_LIMIT_LSB +: 5],
                         capture_data[ORD_SIZE_LSB +: 32],
                         capture_data[ORD_ID_LSB +: 48]};

  // Hold accepted packets in a two-entry buffer
  always_ff @(posedge clk) begin
    if (pop) begin
      buffer[0] <= buffer[1];
    end
    if (push) begin
      buffer[slot] <= packed_order;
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
  assign ord_ready = ready_q && rst_n;

  assign head_valid = count != 2'd0;
  assign {head_kind, head_code, head_series, head_side, head_limit, head_size, head_id} = buffer[0];

  // Apply a configuration packet in its place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition <= '0;
      halt <= '0;
    end else if (config_apply) begin
      if (head_kind == OK_PARTITION)
        partition <= head_size[4:0];
      if (head_kind == OK_HALT)
        halt[head_series] <= 1'b1;
      if (head_kind == OK_RESUME)
        halt[head_series] <= 1'b0;
    end
  end

  assign halt_of_event = halt[event_series];
  assign halt_of_order = halt[head_series];

endmodule
