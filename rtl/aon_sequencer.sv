// Sequencer: acceptance order, hazards, bank slots and initialization

module aon_sequencer
  import aon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        links_open,

  // Event link head
  input  logic        ev_accepted,
  input  logic        ev_head_valid,
  input  logic [3:0]  ev_head_code,
  input  logic [6:0]  ev_head_series,
  input  logic        ev_head_side,
  input  logic [4:0]  ev_head_level,
  input  logic [31:0] ev_head_quantity,
  input  logic [31:0] ev_head_sequence,
  output logic        ev_pop,
  input  logic        halt_of_event,

  // Order link head
  input  logic        ord_accepted,
  input  logic        ord_head_valid,
  input  logic [2:0]  ord_head_kind,
  input  logic [3:0]  ord_head_code,
  input  logic [6:0]  ord_head_series,
  input  logic        ord_head_side,
  input  logic [4:0]  ord_head_limit,
  input  logic [31:0] ord_head_size,
  input  logic [47:0] ord_head_id,
  output logic        ord_pop,
  input  logic        halt_of_order,
  output logic        config_apply,

  // Initialization sweep
  output logic        sweep_active,
  output logic [7:0]  sweep_address,

  // Depth bank port
  output logic        bank_enable,
  output logic        bank_write,
  output logic        bank_write_back,
  output logic        bank_clear,
  output logic [7:0]  bank_address,
  output logic [4:0]  add_level,
  output logic [31:0] add_quantity,
  output logic        next_load,
  input  logic        row_overflow,

  // Head-tail-count port
  output logic        htc_read,
  output logic [7:0]  htc_read_key,
  input  logic [27:0] htc_read_data,

  // Port claims of the list manager
  input  logic        claim_bank,
  input  logic        claim_htc,
  input  logic [7:0]  claim_key,

  // Write slot for the head fetch
  output logic        write_now,
  output logic [2:0]  write_kind,

  // Staged job
  output logic        job_valid,
  output logic        job_stale,
  output logic [2:0]  job_kind,
  output logic [7:0]  job_key,
  output logic        job_order,
  output logic [8:0]  job_head,
  output logic [8:0]  job_tail,
  output logic [9:0]  job_count,
  output logic [21:0] job_stamp,
  output logic [3:0]  job_code,
  output logic [31:0] job_quantity,
  output logic [47:0] job_id,
  output logic [4:0]  job_level,
  input  logic        job_taken_q,

  // Keys held by the list manager
  input  logic        walk_busy,
  input  logic [7:0]  walk_key,
  input  logic        walk_event_clean,
  input  logic        finish_busy,
  input  logic [7:0]  finish_key,
  input  logic        finish_event_clean,
  input  logic        list_idle,
  input  logic        emitter_idle
);

  // Operation classes
  localparam logic [2:0] OP_EVENT = 3'd0;
  localparam logic [2:0] OP_WALK = 3'd1;
  localparam logic [2:0] OP_ADD = 3'd2;
  localparam logic [2:0] OP_CANCEL = 3'd3;
  localparam logic [2:0] OP_STATUS = 3'd4;

  typedef struct packed {
    logic [2:0]  op;
    logic [7:0]  key;
    logic        order;
    logic        walk;
    logic        halted;
    logic [31:0] quantity;
    logic [47:0] id;
    logic [4:0]  level;
    logic [21:0] stamp;
    logic [3:0]  code;
  } operation_t;

  // Link order
  logic [3:0]  link_order;
  logic [2:0]  link_count;
  logic [2:0]  link_count_next;
  logic        head_is_order;
  logic        head_present;

  // Sweep
  logic [7:0]  sweep_count;

  // Issue
  logic [21:0] stamp;
  logic        resume_second;
  operation_t  issue_op;
  logic        issue_keyed;
  logic        issue_wanted;
  logic        issue_blocked;
  logic        issue;
  logic        apply_config;
  logic        pop_head;
  logic        pipeline_empty;

  // Slot pipe
  logic        slot_valid;
  logic        slot_has_data;
  operation_t  slot_op;
  logic        slot_read;
  logic        slot_write;
  logic        slot_done;

  // Staged job
  logic        staged;
  logic        staged_stale;
  logic        staged_has_data;
  operation_t  staged_op;
  logic [2:0]  staged_kind;
  logic [27:0] staged_htc;
  logic        staged_free;
  logic        replay_active;
  logic        replay_ok;
  logic        replay_read;
  logic        replay_write;

  // Port use this cycle
  logic        ports_free;
  operation_t  port_op;
  operation_t  write_op;
  logic        port_read;
  logic        port_write;
  logic [2:0]  write_job_kind;
  logic [9:0]  write_count;

  function automatic logic needs_row(operation_t op);
    return op.op == OP_EVENT || op.op == OP_WALK || (op.op == OP_ADD && !op.halted);
  endfunction

  function automatic logic needs_htc(operation_t op);
    return (op.op == OP_EVENT && op.walk) || op.op == OP_WALK || op.op == OP_ADD || op.op == OP_CANCEL;
  endfunction

  function automatic logic eventish(operation_t op);
    return op.op == OP_EVENT || op.op == OP_WALK;
  endfunction

  // Record the link of each accepted packet, event first
  assign head_is_order = link_order[0];
  assign head_present = link_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_count <= 3'd0;
    end else begin
      link_count <= link_count_next;
    end
  end

  assign link_count_next = link_count - {2'b0, pop_head} + {2'b0, ev_accepted} + {2'b0, ord_accepted};

  always_ff @(posedge clk) begin
    logic [3:0] shifted;
    logic [2:0] fill;
    shifted = pop_head ? {1'b0, link_order[3:1]} : link_order;
    fill = link_count - {2'b0, pop_head};
    if (ev_accepted) begin
      shifted[fill[1:0]] = 1'b0;
      fill = fill + 3'd1;
    end
    if (ord_accepted) begin
      shifted[fill[1:0]] = 1'b1;
    end
    link_order <= shifted;
  end

  // Sweep every macro word once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_count <= 8'd0;
      links_open <= 1'b0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'd255) begin
        sweep_active <= 1'b0;
        links_open <= 1'b1;
      end
    end
  end

  assign sweep_address = sweep_count;

  // Apply a partition number only once every earlier record is built
  assign pipeline_empty = !slot_valid && !staged && list_idle && emitter_idle;

  // Build the operation of the packet at the head
  always_comb begin
    issue_op = '0;
    issue_keyed = 1'b0;
    issue_wanted = 1'b0;
    apply_config = 1'b0;
    if (!head_is_order) begin
      issue_op.key = {ev_head_series, ev_head_side};
      issue_op.order = 1'b0;
      issue_op.quantity = ev_head_quantity;
      issue_op.id = {16'd0, ev_head_sequence};
      issue_op.level = ev_head_level;
      if (ev_head_code != ST_NONE) begin
        issue_op.op = OP_STATUS;
        issue_op.code = ev_head_code;
        issue_op.stamp = stamp;
      end else begin
        issue_op.op = OP_EVENT;
        issue_op.walk = !ev_head_quantity[31] && ev_head_quantity != '0 && !halt_of_event;
        issue_op.stamp = ev_head_sequence[21:0];
        issue_keyed = 1'b1;
      end
      issue_wanted = ev_head_valid;
    end else begin
      issue_op.key = {ord_head_series, !ord_head_side};
      issue_op.order = 1'b1;
      issue_op.quantity = ord_head_size;
      issue_op.id = ord_head_id;
      issue_op.level = ord_head_limit;
      issue_op.stamp = stamp;
      issue_op.halted = halt_of_order;
      case (ord_head_kind)
        OK_ADD: begin
          issue_op.op = OP_ADD;
          issue_keyed = 1'b1;
          issue_wanted = ord_head_valid;
        end
        OK_CANCEL: begin
          issue_op.op = OP_CANCEL;
          issue_keyed = 1'b1;
          issue_wanted = ord_head_valid;
        end
        OK_RESUME: begin
          issue_op.op = OP_WALK;
          issue_op.order = 1'b0;
          issue_op.walk = 1'b1;
          issue_op.key = {ord_head_series, !resume_second};
          issue_keyed = 1'b1;
          issue_wanted = ord_head_valid;
        end
        OK_REJECT: begin
          issue_op.op = OP_STATUS;
          issue_op.code = ord_head_code;
          issue_wanted = ord_head_valid;
        end
        OK_HALT: begin
          apply_config = ord_head_valid;
        end
        default: begin
          apply_config = ord_head_valid && pipeline_empty;
        end
      endcase
    end
  end

  // Hold a packet whose row or list is in use, but let an event follow events
  always_comb begin
    logic is_event;
    is_event = eventish(issue_op);
    issue_blocked = 1'b0;
    if (issue_keyed) begin
      if (slot_valid && slot_op.op != OP_STATUS && slot_op.key == issue_op.key && !(is_event && eventish(slot_op)))
        issue_blocked = 1'b1;
      if (staged_free == 1'b0 && staged_op.op != OP_STATUS && staged_op.key == issue_op.key && !(is_event && eventish(staged_op)))
        issue_blocked = 1'b1;
      if (walk_busy && walk_key == issue_op.key && !(is_event && walk_event_clean))
        issue_blocked = 1'b1;
      if (finish_busy && finish_key == issue_op.key && !(is_event && finish_event_clean))
        issue_blocked = 1'b1;
    end
  end

  assign issue = head_present && issue_wanted && !issue_blocked && links_open && (!slot_valid || slot_done);

  // Pop the head once issued or applied
  always_comb begin
    pop_head = 1'b0;
    config_apply = 1'b0;
    if (head_present && links_open) begin
      if (issue && !(head_is_order && ord_head_kind == OK_RESUME && !resume_second))
        pop_head = 1'b1;
      if (apply_config)
        pop_head = 1'b1;
      if (head_is_order && ord_head_kind == OK_RESUME && !resume_second && issue)
        config_apply = 1'b1;
      if (apply_config)
        config_apply = 1'b1;
    end
  end

  assign ev_pop = pop_head && !head_is_order;
  assign ord_pop = pop_head && head_is_order;

  // Stamp of the last applied event, and the resume phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
      resume_second <= 1'b0;
    end else begin
      if (issue && issue_op.op == OP_EVENT)
        stamp <= issue_op.stamp;
      if (issue && head_is_order && ord_head_kind == OK_RESUME)
        resume_second <= !resume_second;
    end
  end

  // Share the bank and list ports: sweep, list manager claims, replay, then the slot
  assign ports_free = !sweep_active && !claim_bank && !claim_htc;
  assign staged_free = !staged || job_taken_q;
  assign replay_active = staged && !job_taken_q && staged_stale && replay_ok;

  // Allow a replay once the list manager has let go of its key; nothing can
  // take the key again while the staged job waits, so a cycle late is safe
  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_ok <= 1'b0;
    else
      replay_ok <= !(walk_busy && walk_key == staged_op.key) && !(finish_busy && finish_key == staged_op.key);
  end
  assign replay_read = ports_free && replay_active && !staged_has_data;
  assign replay_write = ports_free && replay_active && staged_has_data;
  assign slot_read = ports_free && !replay_active && slot_valid && (!slot_has_data || !staged_free);
  assign slot_write = ports_free && !replay_active && slot_valid && slot_has_data && staged_free;
  assign slot_done = slot_write;

  assign port_op = replay_active ? staged_op : slot_op;

  // Keep the operation read in the read slot for its write slot, so that the
  // adders and the staged job load from flops
  always_ff @(posedge clk) begin
    if (port_read)
      write_op <= port_op;
  end
  assign port_read = replay_read || slot_read;
  assign port_write = replay_write || slot_write;

  // Decide the job kind from the list length read in the read slot
  assign write_count = htc_read_data[HTC_COUNT_LSB +: 10];

  always_comb begin
    write_job_kind = JOB_NONE;
    case (write_op.op)
      OP_EVENT:  write_job_kind = (write_op.walk && write_count != '0) ? JOB_WALK : JOB_NONE;
      OP_WALK:   write_job_kind = (write_count != '0) ? JOB_WALK : JOB_NONE;
      OP_ADD:    write_job_kind = write_op.halted ? JOB_ADD_REST : JOB_ADD_JUDGE;
      OP_CANCEL: write_job_kind = (write_count != '0) ? JOB_CANCEL : JOB_NONE;
      default:   write_job_kind = JOB_NONE;
    endcase
  end

  assign write_now = port_write;
  assign write_kind = write_job_kind;

  // Drive the bank port
  always_comb begin
    bank_enable = 1'b0;
    bank_write = 1'b0;
    bank_write_back = 1'b0;
    bank_clear = 1'b0;
    bank_address = write_op.key;
    add_level = write_op.level;
    add_quantity = (write_op.op == OP_EVENT) ? write_op.quantity : 32'd0;
    htc_read = 1'b0;
    htc_read_key = port_op.key;
    next_load = 1'b0;
    if (sweep_active) begin
      bank_enable = 1'b1;
      bank_write = 1'b1;
      bank_clear = 1'b1;
      bank_address = sweep_count;
    end else if (claim_bank) begin
      bank_enable = 1'b1;
      bank_write = 1'b1;
      bank_write_back = 1'b1;
      bank_address = claim_key;
    end else if (port_read) begin
      bank_enable = needs_row(port_op);
      bank_address = port_op.key;
      htc_read = needs_htc(port_op);
    end else if (port_write) begin
      bank_enable = write_op.op == OP_EVENT;
      bank_write = write_op.op == OP_EVENT;
      next_load = write_job_kind == JOB_WALK || write_job_kind == JOB_ADD_JUDGE;
    end
  end

  // Slot pipe: one operation between issue and the staged job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_has_data <= 1'b0;
    end else begin
      if (issue) begin
        slot_valid <= 1'b1;
        slot_has_data <= 1'b0;
      end else if (slot_done) begin
        slot_valid <= 1'b0;
        slot_has_data <= 1'b0;
      end else if (slot_read) begin
        slot_has_data <= 1'b1;
      end else begin
        slot_has_data <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      slot_op <= issue_op;
  end

  // Staged job: loaded in its write slot, replayed when a write made it stale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_stale <= 1'b0;
      staged_has_data <= 1'b0;
    end else begin
      if (slot_write) begin
        staged <= 1'b1;
        staged_stale <= 1'b0;
        staged_has_data <= 1'b0;
      end else if (job_taken_q) begin
        staged <= 1'b0;
        staged_stale <= 1'b0;
        staged_has_data <= 1'b0;
      end else if (replay_write) begin
        staged_stale <= 1'b0;
        staged_has_data <= 1'b0;
      end else begin
        if (replay_read)
          staged_has_data <= 1'b1;
        else
          staged_has_data <= 1'b0;
        if (staged && (claim_bank || claim_htc) && claim_key == staged_op.key)
          staged_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      staged_op <= write_op;
      staged_kind <= write_job_kind;
      staged_htc <= htc_read_data;
      // Decide the code from this read alone, because a replay starts from
      // the stale attempt's staged copy
      if (write_op.op == OP_EVENT)
        staged_op.code <= row_overflow ? ST_OVERFLOW : ST_NONE;
      if (write_op.op == OP_CANCEL)
        staged_op.code <= (write_count == '0) ? ST_NOT_FOUND : ST_NONE;
    end
  end

  // Staged job as the list manager sees it
  assign job_valid = staged && !job_taken_q;
  assign job_stale = staged_stale;
  assign job_kind = staged_kind;
  assign job_key = staged_op.key;
  assign job_order = staged_op.order;
  assign job_head = staged_htc[HTC_HEAD_LSB +: 9];
  assign job_tail = staged_htc[HTC_TAIL_LSB +: 9];
  assign job_count = staged_htc[HTC_COUNT_LSB +: 10];
  assign job_stamp = staged_op.stamp;
  assign job_code = staged_op.code;
  assign job_quantity = staged_op.quantity;
  assign job_id = staged_op.id;
  assign job_level = staged_op.level;

endmodule
