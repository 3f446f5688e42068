// Huffman table limits

module tdec_engine_limits (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         load,
  input  logic         load_high,
  input  logic [255:0] load_data,
  input  logic [1:0]   table_sel,
  input  logic [15:0]  bits,
  output logic [3:0]   table_ready,
  output logic [4:0]   code_length,
  output logic         code_invalid,
  output logic [8:0]   value_addr
);

  // Table t starts at this byte of the symbol list
  function automatic logic [8:0] list_base(input logic [1:0] t);
    case (t)
      2'd0:    list_base = 9'd0;
      2'd1:    list_base = 9'd12;
      2'd2:    list_base = 9'd174;
      default: list_base = 9'd186;
    endcase
  endfunction

  logic             high_present;
  logic             high_settled;
  logic [3:0]       ready;
  logic [1:0]       unit_busy;
  logic [1:0]       unit_run;
  logic [1:0][3:0]  unit_step;
  logic [1:0][15:0] unit_limit;
  logic [1:0][8:0]  unit_value;
  logic [1:0][1:0]  unit_table;

  logic [1:0][7:0]  count_a;
  logic [1:0][7:0]  count_b;
  logic [1:0][15:0] limit_a;
  logic [1:0][15:0] limit_b;
  logic [1:0][8:0]  offset_a;
  logic [1:0][8:0]  offset_b;
  logic [1:0][8:0]  value_b;

  logic [15:0] limit_q  [4][16];
  logic [8:0]  offset_q [4][16];

  // Note that word 12 has arrived, and a cycle later that its counts are fetched
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      high_present <= 1'b0;
      high_settled <= 1'b0;
    end else begin
      high_settled <= high_present;
      if (load && load_high) begin
        high_present <= 1'b1;
      end
    end
  end

  // Derive two code lengths a cycle in each unit. Unit u serves table u in
  // steps 0 to 7 and table u + 2 in steps 8 to 15, starting as word 11 arrives.
  for (genvar u = 0; u < 2; u++) begin : g_unit
    assign unit_table[u] = {unit_step[u][3], 1'(u)};
    assign unit_run[u]   = unit_busy[u] && (!unit_step[u][3] || high_settled);

    // Fetch the counts of the next step a cycle early
    logic [3:0] step_next;
    logic [1:0] table_next;

    assign step_next  = unit_run[u] ? unit_step[u] + 4'd1 : unit_step[u];
    assign table_next = {step_next[3], 1'(u)};

    always_ff @(posedge clk) begin
      if (load && !load_high) begin
        count_a[u] <= load_data[128*u +: 8];
        count_b[u] <= load_data[128*u + 8 +: 8];
      end else begin
        count_a[u] <= offset_q[table_next][{step_next[2:0], 1'b0}][7:0];
        count_b[u] <= offset_q[table_next][{step_next[2:0], 1'b1}][7:0];
      end
    end

    // Write both lengths as sums of the step's inputs, so that no adder waits for another
    assign limit_a[u]  = {unit_limit[u][14:0], 1'b0} + 16'(count_a[u]);
    assign limit_b[u]  = {unit_limit[u][13:0], 2'b0} + {7'b0, count_a[u], 1'b0} + 16'(count_b[u]);
    assign offset_a[u] = unit_value[u] - {unit_limit[u][7:0], 1'b0};
    assign offset_b[u] = unit_value[u] - 9'(count_a[u]) - {unit_limit[u][6:0], 2'b0};
    assign value_b[u]  = unit_value[u] + 9'(count_a[u]) + 9'(count_b[u]);

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        unit_busy[u] <= 1'b0;
        unit_step[u] <= '0;
      end else if (load && !load_high) begin
        unit_busy[u] <= 1'b1;
        unit_step[u] <= '0;
      end else if (unit_run[u]) begin
        unit_step[u] <= unit_step[u] + 4'd1;
        if (unit_step[u] == 4'd15) begin
          unit_busy[u] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load && !load_high) begin
        unit_limit[u] <= '0;
        unit_value[u] <= list_base(2'(u));
      end else if (unit_run[u] && unit_step[u] == 4'd7) begin
        unit_limit[u] <= '0;
        unit_value[u] <= list_base(2'(u + 2));
      end else if (unit_run[u]) begin
        unit_limit[u] <= limit_b[u];
        unit_value[u] <= value_b[u];
      end
    end
  end

  // Mark each table once its last pair is written
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ready <= '0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        if (unit_run[u] && unit_step[u][2:0] == 3'd7) begin
          ready[unit_table[u]] <= 1'b1;
        end
      end
    end
  end

  assign table_ready = ready;

  // Store limits and offsets, one clock gate per pair of lengths. The offset
  // flops hold the raw counts between the load and the derivation step.
  for (genvar t = 0; t < 4; t++) begin : g_table
    for (genvar p = 0; p < 8; p++) begin : g_pair
      logic             pair_load;
      logic             pair_derive;
      logic             pair_clk;
      logic [2*p:0]     limit_lo;
      logic [2*p+1:0]   limit_hi;
      logic [8:0]       offset_lo;
      logic [8:0]       offset_hi;

      assign pair_load   = load && (load_high == t[1]);
      assign pair_derive = unit_run[t % 2] && (unit_step[t % 2] == 4'(8 * (t / 2) + p));

      tdec_clk_gate u_gate (
        .clk     (clk),
        .en      (pair_load || pair_derive),
        .scan_en (scan_en),
        .gclk    (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        limit_lo <= limit_a[t % 2][2*p:0];
        limit_hi <= limit_b[t % 2][2*p+1:0];
        if (pair_load) begin
          offset_lo <= {1'b0, load_data[128*(t % 2) + 16*p +: 8]};
          offset_hi <= {1'b0, load_data[128*(t % 2) + 16*p + 8 +: 8]};
        end else begin
          offset_lo <= offset_a[t % 2];
          offset_hi <= offset_b[t % 2];
        end
      end

      assign limit_q[t][2*p]    = 16'(limit_lo);
      assign limit_q[t][2*p+1]  = 16'(limit_hi);
      assign offset_q[t][2*p]   = offset_lo;
      assign offset_q[t][2*p+1] = offset_hi;
    end
  end

  // Compare the window with every limit of the selected table
  logic [15:0] hit;
  logic [15:0] first_hit;
  logic [8:0]  code_part [16];
  logic [8:0]  code_pick;
  logic [8:0]  offset_pick;

  for (genvar i = 0; i < 16; i++) begin : g_length
    logic [i:0] limit_sel;

    assign limit_sel = limit_q[table_sel][i][i:0];
    assign hit[i]    = bits[15 -: i+1] < limit_sel[i:0];

    if (i == 0) begin : g_first
      assign first_hit[i] = hit[i];
    end else begin : g_next
      assign first_hit[i] = hit[i] && !(|hit[i-1:0]);
    end

    if (i < 9) begin : g_short
      assign code_part[i] = 9'(bits[15 -: i+1]);
    end else begin : g_long
      assign code_part[i] = bits[23-i : 15-i];
    end
  end

  // Select length, code and offset of the first hit
  always_comb begin
    code_length = '0;
    code_pick   = '0;
    offset_pick = '0;
    for (int i = 0; i < 16; i++) begin
      code_length = code_length | ({5{first_hit[i]}} & 5'(i + 1));
      code_pick   = code_pick | ({9{first_hit[i]}} & code_part[i]);
      offset_pick = offset_pick | ({9{first_hit[i]}} & offset_q[table_sel][i]);
    end
  end

  assign code_invalid = !hit[15];
  assign value_addr   = code_pick + offset_pick;

endmodule
