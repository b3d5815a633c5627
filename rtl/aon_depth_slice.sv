// Depth slice of four levels

module aon_depth_slice #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             bank_enable,
  input  logic             bank_write,
  input  logic             bank_write_back,
  input  logic             bank_clear,
  input  logic [7:0]       bank_address,
  input  logic [4:0]       add_level,
  input  logic [31:0]      add_quantity,
  input  logic             next_load,
  input  logic             row_load,
  input  logic             fire,
  input  logic             entry_load,
  input  logic [31:0]      entry_size,
  input  logic [4:0]       entry_limit,
  input  logic [1:0]       snapshot_load,
  input  logic [31:0]      sum_in,
  input  logic [31:0]      target_in,
  input  logic             wrap_in,
  output logic [31:0]      sum_out,
  output logic [31:0]      target_out,
  output logic             wrap_out,
  output logic             overflow,
  output logic             partial_fit,
  output logic             partial_no_fall,
  output logic             partial_wrap,
  output logic [1:0][3:0]  nonzero,
  input  logic             leg_snapshot,
  input  logic [4:0]       leg_level,
  output logic [31:0]      take
);

  logic [127:0]          read_data;
  logic [127:0]          write_data;
  logic [3:0][31:0]      sum;
  logic [3:0]            add_overflow;
  logic [3:0]            sum_fall;
  logic [3:0][31:0]      next_row;
  logic [3:0][31:0]      row;
  logic [3:0]            fall;
  logic [31:0]           size;
  logic [3:0]            at_limit;
  logic [3:0]            beyond;
  logic [3:0][32:0]      difference;
  logic [3:0]            covers;
  logic [3:0][31:0]      target;
  logic [3:0][31:0]      deducted;
  logic [3:0]            wrap;
  logic [3:0]            fall_deducted;
  logic [3:0][31:0]      level_take;
  logic [3:0]            level_nonzero;
  logic [1:0][3:0][31:0] snapshot_take;
  logic [1:0][3:0]       snapshot_nonzero;
  logic                  next_clk;
  logic                  row_clk;
  logic                  entry_clk;
  logic [1:0]            snapshot_clk;

  // Depth bank
  aon_sram_256x128 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(bank_enable),
    .write_enable(bank_write),
    .address(bank_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Add the event quantity from its level on
  for (genvar j = 0; j < 4; j++) begin : g_add
    localparam int LEVEL = 4 * BANK + j;
    logic        applies;
    logic [31:0] old_depth;

    assign old_depth = read_data[32*j +: 32];
    assign applies = LEVEL >= int'(add_level);
    assign sum[j] = old_depth + (applies ? add_quantity : 32'd0);
    assign add_overflow[j] = applies && (old_depth[31] == add_quantity[31]) && (sum[j][31] != old_depth[31]);
  end

  // Mark each level below its neighbour
  assign sum_fall[0] = (BANK == 0) ? 1'b0 : ($signed(sum[0]) < $signed(sum_in));
  for (genvar j = 1; j < 4; j++) begin : g_sum_fall
    assign sum_fall[j] = $signed(sum[j]) < $signed(sum[j-1]);
  end

  assign sum_out = sum[3];
  assign overflow = |add_overflow;

  // Select the bank write data
  always_comb begin
    if (bank_clear)
      write_data = '0;
    else if (bank_write_back)
      write_data = row;
    else
      write_data = sum;
  end

  // Staged row
  aon_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_row <= sum;
  end

  // Entry stage: size and decoded limit
  aon_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    size <= entry_size;
    for (int j = 0; j < 4; j++) begin
      at_limit[j] <= int'(entry_limit) == 4 * BANK + j;
    end
  end

  // Judge every level against the size at once
  for (genvar j = 0; j < 4; j++) begin : g_judge
    logic [31:0] depth;
    logic        negative;
    logic [31:0] remainder;

    assign depth = row[j];
    assign negative = depth[31];
    assign difference[j] = {depth[31], depth} - {1'b0, size};
    assign covers[j] = $signed({depth[31], depth}) >= $signed({1'b0, size});
    assign remainder = difference[j][31:0];
    assign target[j] = beyond[j] ? size : (negative ? 32'd0 : (covers[j] ? size : depth));
    assign deducted[j] = beyond[j] ? remainder : (negative ? depth : (covers[j] ? remainder : 32'd0));
    assign wrap[j] = beyond[j] && negative && !remainder[31];
  end

  assign partial_fit = |(at_limit & covers);
  assign partial_no_fall = !(|(fall & ~beyond));
  assign partial_wrap = |wrap;
  assign wrap_out = wrap[3];
  assign target_out = target[3];

  // Carry the falls through a deduction, which keeps the order of every pair
  // of levels unless exactly one of the two wrapped
  for (genvar j = 0; j < 4; j++) begin : g_fall
    logic wrap_below;

    if (j == 0) begin : g_first
      assign wrap_below = wrap_in;
    end else begin : g_next
      assign wrap_below = wrap[j-1];
    end
    assign fall_deducted[j] = (wrap[j] != wrap_below) ? wrap_below : fall[j];
  end

  // Working row
  aon_clock_gate u_row_gate (
    .clk(clk),
    .enable(fire || row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= fire ? deducted : next_row;
  end

  // Falls and the beyond-limit flag per level; level 0 has neither
  for (genvar j = 0; j < 4; j++) begin : g_flag
    if (BANK == 0 && j == 0) begin : g_level0
      assign beyond[j] = 1'b0;
      assign fall[j] = 1'b0;
    end else begin : g_level
      logic beyond_q;
      logic next_fall_q;
      logic fall_q;

      always_ff @(posedge entry_clk) begin
        beyond_q <= 4 * BANK + j > int'(entry_limit);
      end

      always_ff @(posedge next_clk) begin
        next_fall_q <= sum_fall[j];
      end

      always_ff @(posedge row_clk) begin
        fall_q <= fire ? fall_deducted[j] : next_fall_q;
      end

      assign beyond[j] = beyond_q;
      assign fall[j] = fall_q;
    end
  end

  // Take at each level up to the limit
  for (genvar j = 0; j < 4; j++) begin : g_take
    logic [31:0] target_below;

    if (j == 0) begin : g_first
      assign target_below = target_in;
    end else begin : g_next
      assign target_below = target[j-1];
    end
    assign level_take[j] = beyond[j] ? 32'd0 : target[j] - target_below;
    assign level_nonzero[j] = !beyond[j] && (target[j] != target_below);
  end

  // Leg snapshots, loaded on every judge of their turn. A take at level 0
  // never reaches the sign bit, so bank 0 keeps that bit out.
  for (genvar s = 0; s < 2; s++) begin : g_snapshot
    logic [3:0] nonzero_q;

    aon_clock_gate u_snapshot_gate (
      .clk(clk),
      .enable(snapshot_load[s]),
      .test_enable(scan_en),
      .gated_clk(snapshot_clk[s])
    );

    if (BANK == 0) begin : g_bank0
      logic [30:0]      level0_q;
      logic [3:1][31:0] upper_q;

      always_ff @(posedge snapshot_clk[s]) begin
        level0_q <= level_take[0][30:0];
        upper_q <= level_take[3:1];
      end

      assign snapshot_take[s] = {upper_q, 1'b0, level0_q};
    end else begin : g_other
      logic [3:0][31:0] take_q;

      always_ff @(posedge snapshot_clk[s]) begin
        take_q <= level_take;
      end

      assign snapshot_take[s] = take_q;
    end

    always_ff @(posedge snapshot_clk[s]) begin
      nonzero_q <= level_nonzero;
    end

    assign snapshot_nonzero[s] = nonzero_q;
  end

  assign nonzero = snapshot_nonzero;

  // Read one take for the leg emitter
  assign take = (int'(leg_level[4:2]) == BANK) ? snapshot_take[leg_snapshot][leg_level[1:0]] : 32'd0;

endmodule
