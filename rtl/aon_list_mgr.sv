// List manager: entries, lists, free ring and the walk

module aon_list_mgr
  import aon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Initialization sweep
  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,

  // Head-tail-count reads of the read slot
  input  logic        htc_read,
  input  logic [7:0]  htc_read_key,
  output logic [27:0] htc_read_data,

  // Port claims
  output logic        claim_bank,
  output logic        claim_htc,
  output logic [7:0]  claim_key,

  // Write slot of the sequencer
  input  logic        write_now,
  input  logic [2:0]  write_kind,

  // Staged job
  input  logic        job_valid,
  input  logic        job_stale,
  input  logic [2:0]  job_kind,
  input  logic [7:0]  job_key,
  input  logic        job_order,
  input  logic [8:0]  job_head,
  input  logic [8:0]  job_tail,
  input  logic [9:0]  job_count,
  input  logic [21:0] job_stamp,
  input  logic [3:0]  job_code,
  input  logic [31:0] job_quantity,
  input  logic [47:0] job_id,
  input  logic [4:0]  job_level,
  input  logic        job_taken_q,

  // Judge
  input  logic        judge_enable,
  input  logic        fire_q,
  output logic        entry_load,
  output logic [31:0] entry_size,
  output logic [4:0]  entry_limit,
  output logic        judge_ready,
  output logic        take_firm,
  output logic        take_cond,
  output logic        row_load,

  // Fill details for the snapshots
  output logic [47:0] meta_id,
  output logic [7:0]  meta_key,
  output logic [21:0] meta_stamp,

  // Status records
  input  logic        status_room,
  output logic        status_push,
  output logic [3:0]  status_code,
  output logic        status_own_overflow,
  output logic [31:0] status_quantity,
  output logic [47:0] status_id,
  output logic [4:0]  status_level,
  output logic [6:0]  status_series,
  output logic        status_side,
  output logic [21:0] status_stamp,

  // Keys in use
  output logic        walk_busy,
  output logic [7:0]  walk_key,
  output logic        walk_event_clean,
  output logic        finish_busy,
  output logic [7:0]  finish_key,
  output logic        finish_event_clean,
  output logic        list_idle
);

  localparam int QUEUE_DEPTH = 4;

  // Maintenance states
  typedef enum logic [3:0] {
    M_IDLE,
    M_CLAIM,
    M_DRAIN_READ,
    M_DRAIN_WRITE,
    M_APPEND_READ,
    M_APPEND_LINK,
    M_APPEND_WRITE,
    M_RELINK_READ,
    M_RELINK_CHECK,
    M_RELINK_FIX_READ,
    M_RELINK_FIX_WRITE
  } maint_t;

  // Job details kept by the walk unit
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  key;
    logic        order;
    logic [8:0]  head;
    logic [8:0]  tail;
    logic [9:0]  count;
    logic [21:0] stamp;
    logic [31:0] quantity;
    logic [47:0] id;
    logic [4:0]  level;
  } job_t;

  // Macros
  logic [31:0]  htc_rd;
  logic         htc_ce;
  logic         htc_we;
  logic [7:0]   htc_addr;
  logic [31:0]  htc_wd;
  logic [31:0]  free_rd;
  logic         free_ce;
  logic         free_we;
  logic [7:0]   free_addr;
  logic [31:0]  free_wd;
  logic [127:0] entry_rd_low;
  logic [127:0] entry_rd_high;
  logic [127:0] entry_rd;
  logic         entry_ce;
  logic         entry_we;
  logic [8:0]   entry_addr;
  logic [127:0] entry_wd;
  logic         entry_rd_select;

  // Chain target and entry stage
  logic         target_valid;
  logic [8:0]   target_index;
  logic         target_first;
  logic         target_last;
  logic [9:0]   target_remain;
  logic         read_valid;
  logic         job_targeted;
  logic         stage_valid;
  logic [2:0]   stage_kind;
  logic         stage_last;
  logic         stage_unconfirmed;
  logic [8:0]   stage_index;
  logic [8:0]   stage_link;
  logic [31:0]  stage_size;
  logic [4:0]   stage_limit;
  logic [47:0]  stage_id;
  logic         stage_clk;

  // Result stage, one cycle after the judge
  logic         result_valid;
  logic [2:0]   result_kind;
  logic         result_last;
  logic         result_match;
  logic [8:0]   result_index;
  logic [8:0]   result_link;
  logic [31:0]  result_size;
  logic [4:0]   result_limit;

  // Walk unit
  job_t         walk_job;
  job_t         finish_job;
  job_t         staged_job;
  job_t         end_job;
  logic         walk_active;
  logic         finish_pending;
  logic         survivor_any;
  logic [8:0]   survivor_first;
  logic [8:0]   survivor_last;
  logic         run_fired;
  logic [9:0]   fired_count;
  logic         dirty;
  logic         dirty_now;

  // Unlink queue
  logic [8:0]   queue_pred [QUEUE_DEPTH];
  logic [8:0]   queue_link [QUEUE_DEPTH];
  logic [2:0]   queue_count;
  logic         queue_push;
  logic [8:0]   push_pred;
  logic [8:0]   push_link;
  logic         queue_pop;
  logic         pair_found;

  // Pairs beyond the queue, found again after the walk by following the
  // old chain and matching the fired indices in the free ring
  logic         spill_push;
  logic [8:0]   spill_count;
  logic [8:0]   run_ring_start;
  logic [8:0]   relink_index;
  logic [8:0]   relink_pred;
  logic [8:0]   relink_ring;
  logic         relink_in_run;
  logic [8:0]   relink_expected;
  logic         relink_fired;
  logic         relink_start;

  // Free ring
  logic [8:0]   free_head;
  logic [8:0]   free_tail;
  logic [9:0]   free_count;
  logic [8:0]   low_hold;
  logic [8:0]   high_cache;
  logic         free_push;
  logic [8:0]   free_push_index;
  logic         free_pop;
  logic [8:0]   popped_index;

  // Maintenance
  maint_t       maint_state;
  maint_t       maint_next;
  logic         maint_busy;
  logic [8:0]   maint_head;
  logic [8:0]   maint_new_index;
  logic [8:0]   maint_tail;
  logic [9:0]   maint_count;
  logic [31:0]  maint_size;
  logic [4:0]   maint_limit;
  logic [47:0]  maint_id;
  logic         claim_bank_next;
  logic         claim_htc_next;
  logic [27:0]  claim_htc_data;
  logic [27:0]  claim_htc_data_next;
  logic [7:0]   claim_key_next;

  // Control of this cycle
  logic         cancel_hit;
  logic         stage_match;
  logic         stage_consume;
  logic         stage_free;
  logic         flush_now;
  logic         result_end;
  logic         end_block;
  logic         end_clean;
  logic         quiet;
  logic         idle_start;
  logic         chain_start;
  logic         take_job;
  logic         take_entry;
  logic         take_add;
  logic         start_rest;
  logic         rest_full;
  logic         chainable_staged;
  logic         chainable_write;
  logic         target_next;
  logic         target_orphan;
  logic [8:0]   next_head;
  logic [9:0]   next_count;
  logic         stage_take;
  logic         fetch;
  logic [8:0]   fetch_index;
  logic         entry_port_busy;
  logic         target_valid_next;
  logic [8:0]   target_index_next;
  logic         target_first_next;
  logic         target_last_next;
  logic [9:0]   target_remain_next;
  logic         taken_full;
  logic         end_maint;
  logic         add_full;
  logic         result_walked;
  logic         result_removed;
  logic [27:0]  end_htc;

  // Head-tail-count macro
  aon_sram_256x32 u_htc (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(htc_ce),
    .write_enable(htc_we),
    .address(htc_addr),
    .write_data(htc_wd),
    .read_data(htc_rd)
  );

  // Free ring macro
  aon_sram_256x32 u_free (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(free_ce),
    .write_enable(free_we),
    .address(free_addr),
    .write_data(free_wd),
    .read_data(free_rd)
  );

  // Entry macros, index bit 8 selects one
  aon_sram_256x128 u_entry_lo (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(entry_ce && !entry_addr[8]),
    .write_enable(entry_we),
    .address(entry_addr[7:0]),
    .write_data(entry_wd),
    .read_data(entry_rd_low)
  );

  aon_sram_256x128 u_entry_hi (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(entry_ce && entry_addr[8]),
    .write_enable(entry_we),
    .address(entry_addr[7:0]),
    .write_data(entry_wd),
    .read_data(entry_rd_high)
  );

  always_ff @(posedge clk) begin
    if (entry_ce)
      entry_rd_select <= entry_addr[8];
  end

  assign entry_rd = entry_rd_select ? entry_rd_high : entry_rd_low;

  // Drive the head-tail-count port: sweep, claimed write, then reads
  always_comb begin
    htc_ce = 1'b0;
    htc_we = 1'b0;
    htc_addr = {htc_read_key[7:1], !htc_read_key[0]};
    htc_wd = '0;
    if (sweep_active) begin
      htc_ce = 1'b1;
      htc_we = 1'b1;
      htc_addr = sweep_address;
    end else if (claim_htc) begin
      htc_ce = 1'b1;
      htc_we = 1'b1;
      htc_addr = {claim_key[7:1], !claim_key[0]};
      htc_wd = {4'd0, claim_htc_data};
    end else if (htc_read) begin
      htc_ce = 1'b1;
    end
  end

  assign htc_read_data = htc_rd[27:0];

  // Staged job as a record
  always_comb begin
    staged_job.kind = job_kind;
    staged_job.key = job_key;
    staged_job.order = job_order;
    staged_job.head = job_head;
    staged_job.tail = job_tail;
    staged_job.count = job_count;
    staged_job.stamp = job_stamp;
    staged_job.quantity = job_quantity;
    staged_job.id = job_id;
    staged_job.level = job_level;
  end

  // Judge against the entry stage
  assign stage_match = stage_id == walk_job.id;
  assign cancel_hit = result_valid && result_kind == JOB_CANCEL && result_match;
  assign flush_now = (stage_valid && stage_unconfirmed && !job_taken_q) || cancel_hit;
  assign judge_ready = stage_valid && (stage_kind == JOB_WALK || stage_kind == JOB_ADD_JUDGE) &&
                       (!stage_unconfirmed || job_taken_q) && !maint_busy && !flush_now;
  assign stage_consume = stage_valid && !flush_now &&
                         ((stage_kind == JOB_CANCEL) ? ((!stage_unconfirmed || job_taken_q) && !maint_busy) : judge_enable);
  assign stage_free = !stage_valid || stage_consume;

  // End of a job at the result stage
  assign result_end = result_valid && (result_last || cancel_hit);
  assign dirty_now = dirty || (result_valid && fire_q);
  assign end_clean = result_kind == JOB_WALK && !dirty_now;
  assign end_block = result_end && !end_clean;

  // Start the next job when nothing ahead can still need a write
  assign quiet = !maint_busy && !end_block && !flush_now;
  assign idle_start = quiet && !stage_valid && (!target_valid || target_first);
  assign chain_start = quiet && stage_consume && stage_last && stage_kind == JOB_WALK && !dirty_now &&
                       (!stage_unconfirmed || job_taken_q);

  assign next_head = write_now ? htc_read_data[HTC_HEAD_LSB +: 9] : job_head;
  assign next_count = write_now ? htc_read_data[HTC_COUNT_LSB +: 10] : job_count;
  assign chainable_staged = job_valid && !job_stale && !job_targeted && (job_kind == JOB_WALK || job_kind == JOB_CANCEL);
  assign chainable_write = write_now && (write_kind == JOB_WALK || write_kind == JOB_CANCEL);

  // Take the staged job
  always_comb begin
    take_entry = 1'b0;
    take_add = 1'b0;
    take_job = 1'b0;
    take_firm = 1'b0;
    take_cond = 1'b0;
    start_rest = 1'b0;
    rest_full = 1'b0;
    if (job_valid && !job_stale && status_room) begin
      case (job_kind)
        JOB_WALK, JOB_CANCEL: begin
          if (target_valid && target_first && read_valid && job_targeted && (idle_start || chain_start)) begin
            take_entry = 1'b1;
            take_job = 1'b1;
            take_firm = idle_start;
            take_cond = chain_start;
          end
        end
        JOB_ADD_JUDGE: begin
          if (idle_start && !target_valid) begin
            take_add = 1'b1;
            take_job = 1'b1;
            take_firm = 1'b1;
          end
        end
        JOB_ADD_REST: begin
          if (idle_start && !target_valid) begin
            take_job = 1'b1;
            take_firm = 1'b1;
            start_rest = free_count != '0;
            rest_full = free_count == '0;
          end
        end
        // A job on the walked row is taken only if the last judge does not
        // fire, because the claim would then write W over its bank write
        default: begin
          if (idle_start && !target_valid) begin
            take_job = 1'b1;
            take_firm = 1'b1;
          end else if (chain_start && !target_valid) begin
            take_job = 1'b1;
            take_firm = job_key != walk_job.key;
            take_cond = job_key == walk_job.key;
          end
        end
      endcase
    end
  end

  assign row_load = take_add || (take_entry && job_kind == JOB_WALK);

  // Follow the chain: the link straight from the macro to its address
  // Drop a head fetched for a job that went stale or away
  assign target_orphan = target_valid && target_first && (job_stale || !job_valid || !job_targeted);

  assign stage_take = target_valid && read_valid && stage_free && !flush_now && !target_orphan &&
                      (target_first ? take_entry : 1'b1);
  assign target_next = (chainable_staged || chainable_write) && !dirty_now && !maint_busy && !end_block &&
                       !flush_now && (!stage_valid || stage_kind == JOB_WALK);

  always_comb begin
    target_valid_next = target_valid;
    target_index_next = target_index;
    target_first_next = target_first;
    target_last_next = target_last;
    target_remain_next = target_remain;
    if (flush_now || target_orphan) begin
      target_valid_next = 1'b0;
    end else if (stage_take && !target_last) begin
      target_index_next = entry_rd[ENT_LINK_LSB +: 9];
      target_first_next = 1'b0;
      target_last_next = target_remain == 10'd1;
      target_remain_next = target_remain - 10'd1;
    end else if ((stage_take && target_last) || !target_valid) begin
      if (target_next) begin
        target_valid_next = 1'b1;
        target_index_next = next_head;
        target_first_next = 1'b1;
        target_last_next = next_count == 10'd1;
        target_remain_next = next_count - 10'd1;
      end else begin
        target_valid_next = 1'b0;
      end
    end
  end

  assign entry_port_busy = maint_state != M_IDLE && maint_state != M_CLAIM;
  assign fetch = target_valid_next && !entry_port_busy;
  assign fetch_index = target_index_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      read_valid <= 1'b0;
      job_targeted <= 1'b0;
    end else begin
      target_valid <= target_valid_next;
      read_valid <= fetch;
      if (flush_now || target_orphan || job_taken_q || write_now)
        job_targeted <= 1'b0;
      if (!flush_now && target_next && ((stage_take && target_last) || !target_valid))
        job_targeted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    target_index <= target_index_next;
    target_first <= target_first_next;
    target_last <= target_last_next;
    target_remain <= target_remain_next;
  end

  // Load the entry stage from the macro or from an add
  assign entry_load = stage_take || take_add;
  assign entry_size = take_add ? job_quantity : entry_rd[ENT_SIZE_LSB +: 32];
  assign entry_limit = take_add ? job_level : entry_rd[ENT_LIMIT_LSB +: 5];

  aon_clock_gate u_stage_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= target_index;
    stage_link <= entry_rd[ENT_LINK_LSB +: 9];
    stage_size <= entry_size;
    stage_limit <= entry_limit;
    stage_id <= take_add ? job_id : entry_rd[ENT_ID_LSB +: 48];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_unconfirmed <= 1'b0;
    end else begin
      if (entry_load) begin
        stage_valid <= 1'b1;
        stage_unconfirmed <= take_cond;
      end else if (flush_now || stage_consume) begin
        stage_valid <= 1'b0;
        stage_unconfirmed <= 1'b0;
      end else if (job_taken_q) begin
        stage_unconfirmed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      stage_kind <= take_add ? JOB_ADD_JUDGE : (take_entry ? job_kind : walk_job.kind);
      stage_last <= take_add ? 1'b1 : target_last;
    end
  end

  // Fill details of the judged entry
  assign meta_id = stage_id;
  assign meta_key = walk_job.key;
  assign meta_stamp = walk_job.stamp;

  // Walk unit job and the job whose end is pending
  always_ff @(posedge clk) begin
    if (take_job)
      walk_job <= staged_job;
    if (stage_consume && stage_last)
      finish_job <= walk_job;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      finish_pending <= 1'b0;
    end else begin
      if (take_entry || take_add)
        walk_active <= 1'b1;
      else if ((stage_consume && stage_last) || flush_now)
        walk_active <= 1'b0;
      finish_pending <= stage_consume && stage_last;
    end
  end

  // Result stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_consume;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_consume) begin
      result_kind <= stage_kind;
      result_last <= stage_last;
      result_match <= stage_kind == JOB_CANCEL && stage_match;
      result_index <= stage_index;
      result_link <= stage_link;
      result_size <= stage_size;
      result_limit <= stage_limit;
    end
  end

  assign end_job = result_last ? finish_job : walk_job;

  // A result survives unless it fired or matched
  assign result_walked = result_valid && (result_kind == JOB_WALK || result_kind == JOB_CANCEL);
  assign result_removed = (result_kind == JOB_WALK && fire_q) || cancel_hit;

  // Track survivors and fires of the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_any <= 1'b0;
      run_fired <= 1'b0;
      fired_count <= '0;
      dirty <= 1'b0;
    end else if ((idle_start && take_job) || result_end) begin
      survivor_any <= 1'b0;
      run_fired <= 1'b0;
      fired_count <= '0;
      dirty <= 1'b0;
    end else if (result_walked) begin
      if (result_removed) begin
        fired_count <= fired_count + 10'd1;
        dirty <= 1'b1;
        if (survivor_any)
          run_fired <= 1'b1;
      end else begin
        survivor_any <= 1'b1;
        run_fired <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_walked && !result_removed) begin
      survivor_last <= result_index;
      if (!survivor_any)
        survivor_first <= result_index;
    end
  end

  // Queue a link repair: after a run of fires, or for a cancel in mid-list
  assign pair_found = (result_valid && result_kind == JOB_WALK && !fire_q && run_fired && survivor_any) ||
                      (cancel_hit && survivor_any && !result_last);
  assign queue_push = pair_found && queue_count != 3'(QUEUE_DEPTH);
  assign spill_push = pair_found && queue_count == 3'(QUEUE_DEPTH);
  assign push_pred = survivor_last;
  assign push_link = cancel_hit ? result_link : result_index;

  // Count the pairs past a full queue, down again as each is repaired
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_count <= '0;
    end else if (spill_push) begin
      spill_count <= spill_count + 9'd1;
    end else if (maint_state == M_RELINK_FIX_WRITE) begin
      spill_count <= spill_count - 9'd1;
    end
  end

  // Keep the ring position of each run's first fire
  always_ff @(posedge clk) begin
    if (result_walked && result_removed && !run_fired)
      run_ring_start <= free_tail;
  end

  always_ff @(posedge clk) begin
    logic [2:0] fill;
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      fill = queue_count - {2'd0, queue_pop};
      if (queue_push)
        fill = fill + 3'd1;
      queue_count <= fill;
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] fill;
    fill = queue_count - {2'd0, queue_pop};
    if (queue_pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_pred[i] <= queue_pred[i+1];
        queue_link[i] <= queue_link[i+1];
      end
    end
    if (queue_push) begin
      queue_pred[fill[1:0]] <= push_pred;
      queue_link[fill[1:0]] <= push_link;
    end
  end

  // Free ring: two indices a word, pushed as they are freed, popped by an append
  assign free_push = result_valid && result_removed;
  assign free_push_index = result_index;
  assign free_pop = maint_state == M_APPEND_LINK;
  assign popped_index = free_head[0] ? free_rd[FREE_HIGH_LSB +: 9] : free_rd[FREE_LOW_LSB +: 9];

  always_comb begin
    free_ce = 1'b0;
    free_we = 1'b0;
    free_addr = free_head[8:1];
    free_wd = '0;
    if (sweep_active) begin
      free_ce = 1'b1;
      free_we = 1'b1;
      free_addr = sweep_address;
      free_wd[FREE_LOW_LSB +: 9] = {sweep_address, 1'b0};
      free_wd[FREE_HIGH_LSB +: 9] = {sweep_address, 1'b1};
    end else if (free_push) begin
      free_ce = 1'b1;
      free_we = 1'b1;
      free_addr = free_tail[8:1];
      if (free_tail[0]) begin
        free_wd[FREE_LOW_LSB +: 9] = low_hold;
        free_wd[FREE_HIGH_LSB +: 9] = free_push_index;
      end else begin
        free_wd[FREE_LOW_LSB +: 9] = free_push_index;
        free_wd[FREE_HIGH_LSB +: 9] = high_cache;
      end
    end else if (maint_state == M_APPEND_READ) begin
      free_ce = 1'b1;
    end else if (maint_state == M_RELINK_READ) begin
      free_ce = 1'b1;
      free_addr = relink_ring[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= '0;
      free_count <= 10'(ENTRIES);
    end else begin
      if (free_push)
        free_tail <= free_tail + 9'd1;
      if (free_pop)
        free_head <= free_head + 9'd1;
      free_count <= free_count + {9'd0, free_push} - {9'd0, free_pop};
    end
  end

  // Keep the other half of the word that a push rewrites
  always_ff @(posedge clk) begin
    if (free_push && !free_tail[0])
      low_hold <= free_push_index;
    if (free_pop && !free_head[0])
      high_cache <= free_rd[FREE_HIGH_LSB +: 9];
  end

  // List word after a walk that fired or a cancel that hit
  always_comb begin
    logic       survives;
    logic [8:0] new_head;
    logic [8:0] new_tail;
    logic [9:0] removed;
    survives = !result_removed;
    removed = fired_count + {9'd0, result_removed};
    new_head = end_job.head;
    new_tail = end_job.tail;
    if (result_kind == JOB_WALK) begin
      new_head = survivor_any ? survivor_first : result_index;
      new_tail = survives ? result_index : survivor_last;
    end else begin
      if (!survivor_any)
        new_head = result_link;
      if (result_last)
        new_tail = survivor_last;
    end
    end_htc = {end_job.count - removed, new_tail, new_head};
  end

  // Start maintenance at the end of a job or for an add that rests
  assign add_full = result_kind == JOB_ADD_JUDGE && !fire_q && free_count == '0;
  assign end_maint = end_block && !add_full && !(result_kind == JOB_CANCEL && !cancel_hit);
  assign maint_busy = maint_state != M_IDLE;

  always_comb begin
    maint_next = maint_state;
    claim_bank_next = 1'b0;
    claim_htc_next = 1'b0;
    claim_htc_data_next = claim_htc_data;
    claim_key_next = claim_key;
    queue_pop = 1'b0;
    case (maint_state)
      M_IDLE: begin
        if (end_maint) begin
          claim_key_next = end_job.key;
          claim_htc_data_next = end_htc;
          if (result_kind == JOB_ADD_JUDGE) begin
            maint_next = fire_q ? M_CLAIM : M_APPEND_READ;
            claim_bank_next = fire_q;
          end else begin
            maint_next = M_CLAIM;
            claim_bank_next = result_kind == JOB_WALK;
            claim_htc_next = 1'b1;
          end
        end else if (start_rest) begin
          maint_next = M_APPEND_READ;
          claim_key_next = job_key;
        end
      end
      M_CLAIM: begin
        if (queue_count != '0)
          maint_next = M_DRAIN_READ;
        else if (spill_count != '0)
          maint_next = M_RELINK_READ;
        else
          maint_next = M_IDLE;
      end
      M_DRAIN_READ: begin
        maint_next = M_DRAIN_WRITE;
      end
      M_DRAIN_WRITE: begin
        queue_pop = 1'b1;
        if (queue_count > 3'd1)
          maint_next = M_DRAIN_READ;
        else if (spill_count != '0)
          maint_next = M_RELINK_READ;
        else
          maint_next = M_IDLE;
      end
      M_RELINK_READ: begin
        maint_next = M_RELINK_CHECK;
      end
      M_RELINK_CHECK: begin
        if (relink_fired || !relink_in_run)
          maint_next = M_RELINK_READ;
        else
          maint_next = M_RELINK_FIX_READ;
      end
      M_RELINK_FIX_READ: begin
        maint_next = M_RELINK_FIX_WRITE;
      end
      M_RELINK_FIX_WRITE: begin
        maint_next = (spill_count == 9'd1) ? M_IDLE : M_RELINK_READ;
      end
      M_APPEND_READ: begin
        maint_next = M_APPEND_LINK;
      end
      M_APPEND_LINK: begin
        maint_next = M_APPEND_WRITE;
        claim_htc_next = 1'b1;
        claim_htc_data_next[HTC_HEAD_LSB +: 9] = (maint_count == '0) ? popped_index : maint_head;
        claim_htc_data_next[HTC_TAIL_LSB +: 9] = popped_index;
        claim_htc_data_next[HTC_COUNT_LSB +: 10] = maint_count + 10'd1;
      end
      default: begin
        maint_next = M_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_state <= M_IDLE;
      claim_bank <= 1'b0;
      claim_htc <= 1'b0;
    end else begin
      maint_state <= maint_next;
      claim_bank <= claim_bank_next;
      claim_htc <= claim_htc_next;
    end
  end

  always_ff @(posedge clk) begin
    claim_key <= claim_key_next;
    claim_htc_data <= claim_htc_data_next;
  end

  // Latch what an append needs
  always_ff @(posedge clk) begin
    if (maint_state == M_IDLE && end_maint) begin
      maint_head <= end_job.head;
      maint_tail <= end_job.tail;
      maint_count <= end_job.count;
      maint_size <= result_size;
      maint_limit <= result_limit;
      maint_id <= end_job.id;
    end else if (maint_state == M_IDLE && start_rest) begin
      maint_head <= job_head;
      maint_tail <= job_tail;
      maint_count <= job_count;
      maint_size <= job_quantity;
      maint_limit <= job_level;
      maint_id <= job_id;
    end
    if (maint_state == M_APPEND_LINK)
      maint_new_index <= popped_index;
  end

  // Follow the old chain from the first spilled pair: a link that matches
  // the next fired index in the ring is skipped, and the first survivor
  // after a run becomes the new link of the survivor before it. Past the
  // walk's last push the ring holds stale indices, so nothing matches there.
  assign relink_expected = relink_ring[0] ? free_rd[FREE_HIGH_LSB +: 9] : free_rd[FREE_LOW_LSB +: 9];
  assign relink_fired = entry_rd[ENT_LINK_LSB +: 9] == relink_expected && relink_ring != free_tail;

  assign relink_start = (maint_state == M_CLAIM || maint_state == M_DRAIN_WRITE) && maint_next == M_RELINK_READ;

  always_ff @(posedge clk) begin
    if (spill_push && spill_count == '0) begin
      relink_pred <= push_pred;
      relink_ring <= run_ring_start;
    end
    if (relink_start) begin
      relink_index <= relink_pred;
      relink_in_run <= 1'b0;
    end
    if (maint_state == M_RELINK_CHECK) begin
      relink_index <= entry_rd[ENT_LINK_LSB +: 9];
      if (relink_fired) begin
        relink_ring <= relink_ring + 9'd1;
        relink_in_run <= 1'b1;
      end else if (!relink_in_run) begin
        relink_pred <= entry_rd[ENT_LINK_LSB +: 9];
      end
    end
    if (maint_state == M_RELINK_FIX_WRITE) begin
      relink_pred <= relink_index;
      relink_in_run <= 1'b0;
    end
  end

  // Drive the entry port: maintenance first, else the chain
  always_comb begin
    logic [127:0] relinked;
    relinked = entry_rd;
    entry_ce = 1'b0;
    entry_we = 1'b0;
    entry_addr = fetch_index;
    entry_wd = entry_rd;
    case (maint_state)
      M_DRAIN_READ: begin
        entry_ce = 1'b1;
        entry_addr = queue_pred[0];
      end
      M_DRAIN_WRITE: begin
        relinked[ENT_LINK_LSB +: 9] = queue_link[0];
        entry_ce = 1'b1;
        entry_we = 1'b1;
        entry_addr = queue_pred[0];
        entry_wd = relinked;
      end
      M_APPEND_READ: begin
        entry_ce = maint_count != '0;
        entry_addr = maint_tail;
      end
      M_APPEND_LINK: begin
        relinked[ENT_LINK_LSB +: 9] = popped_index;
        entry_ce = maint_count != '0;
        entry_we = maint_count != '0;
        entry_addr = maint_tail;
        entry_wd = relinked;
      end
      M_RELINK_READ, M_RELINK_CHECK: begin
        entry_ce = maint_state == M_RELINK_READ;
        entry_addr = relink_index;
      end
      M_RELINK_FIX_READ: begin
        entry_ce = 1'b1;
        entry_addr = relink_pred;
      end
      M_RELINK_FIX_WRITE: begin
        relinked[ENT_LINK_LSB +: 9] = relink_index;
        entry_ce = 1'b1;
        entry_we = 1'b1;
        entry_addr = relink_pred;
        entry_wd = relinked;
      end
      M_APPEND_WRITE: begin
        entry_ce = 1'b1;
        entry_we = 1'b1;
        entry_addr = maint_new_index;
        entry_wd = '0;
        entry_wd[ENT_SIZE_LSB +: 32] = maint_size;
        entry_wd[ENT_LIMIT_LSB +: 5] = maint_limit;
        entry_wd[ENT_ID_LSB +: 48] = maint_id;
      end
      default: begin
        entry_ce = fetch;
      end
    endcase
  end

  // Status records in processing order
  always_ff @(posedge clk) begin
    if (!rst_n)
      taken_full <= 1'b0;
    else
      taken_full <= take_job && rest_full;
  end

  always_comb begin
    status_push = 1'b0;
    status_code = job_code;
    status_quantity = job_quantity;
    status_id = job_id;
    status_level = job_level;
    status_series = job_key[7:1];
    status_side = job_key[0] ^ job_order;
    status_stamp = job_stamp;
    if (job_taken_q) begin
      status_push = job_code != ST_NONE || taken_full;
      if (taken_full)
        status_code = ST_STORE_FULL;
      if (job_code == ST_NOT_FOUND) begin
        status_quantity = '0;
        status_level = '0;
      end
    end else if (result_end && (add_full || result_kind == JOB_CANCEL)) begin
      status_push = 1'b1;
      status_code = add_full ? ST_STORE_FULL : (cancel_hit ? ST_CANCELLED : ST_NOT_FOUND);
      status_quantity = (add_full || cancel_hit) ? result_size : 32'd0;
      status_level = (add_full || cancel_hit) ? result_limit : 5'd0;
      status_id = end_job.id;
      status_series = end_job.key[7:1];
      status_side = end_job.key[0] ^ end_job.order;
      status_stamp = end_job.stamp;
    end
  end

  assign status_own_overflow = status_code == ST_OVERFLOW;

  // Keys in use, for the hazard checks of the sequencer
  assign walk_busy = walk_active;
  assign walk_key = walk_job.key;
  assign walk_event_clean = walk_job.kind == JOB_WALK && !dirty_now;
  assign finish_busy = finish_pending || maint_busy;
  assign finish_key = maint_busy ? claim_key : finish_job.key;
  assign finish_event_clean = !maint_busy && finish_job.kind == JOB_WALK && !dirty_now;
  assign list_idle = !walk_active && !finish_pending && !maint_busy && !target_valid && !stage_valid &&
                     !result_valid && !job_taken_q;

endmodule
