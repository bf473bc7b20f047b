// Forward warp of colour beats into the four banks of the warp-side buffer. Each landed pixel
// is read from its bank and, three cycles later, merged with the newest copy of its word, which
// is in the bank's posted-write queue, in the last two writes, or else in the read data.
// Winners wait in the queue and drain into cycles without a read. A read needs a reserved queue
// entry, so a full queue stalls the stream at the issue stage.
module warp_unit #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [6:0]       warp_col_limit,
  input  logic [4:0]       warp_row_limit,

  input  logic             color_valid,
  input  logic [9:0]       color_beat,
  input  logic [55:0]      color_data,
  output logic             color_ready,

  input  logic             load_write,
  input  logic [7:0]       load_address,
  input  logic [3:0][38:0] load_wdata,

  output logic [3:0]       warp_bank_ce,
  output logic [3:0]       warp_bank_we,
  output logic [3:0][7:0]  warp_bank_addr,
  output logic [3:0][38:0] warp_bank_wdata,
  input  logic [3:0][38:0] warp_bank_rdata,

  output logic             warp_idle
);

  localparam int BANKS = 4;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // pixel payload: disparity, Cr, Cb
  typedef struct packed {
    logic [7:0] disparity;
    logic [9:0] cr;
    logic [9:0] cb;
  } pixel_t;

  // bank word without its valid bit, which is always 1 once warped
  typedef struct packed {
    logic [7:0] disparity;
    logic [9:0] cr;
    logic [9:0] cb;
    logic [9:0] luma;
  } word_t;

  logic [1:0][6:0] source_column;
  pixel_t [1:0]    color_pixel;
  logic [1:0][6:0] shift;
  logic [1:0][7:0] target;

  // target stage
  logic            target_valid;
  logic            target_load;
  logic            target_clk;
  logic [3:0]      target_row;
  logic [1:0][7:0] target_column;
  pixel_t [1:0]    target_pixel;
  logic            target_same;
  logic            target_larger;

  // issue stage
  logic [1:0]      pending;
  logic            issue_load;
  logic            issue_clk;
  logic [1:0][1:0] issue_bank;
  logic [1:0][7:0] issue_address;
  pixel_t [1:0]    issue_pixel;
  logic [1:0]      go;
  logic            issue_accept;
  logic [1:0]      need;
  logic [1:0]      keep;

  logic [BANKS-1:0]       credit;
  logic [BANKS-1:0]       read_issue;
  logic [BANKS-1:0]       read_first;
  logic [BANKS-1:0]       drain_fire;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0][7:0]  read_address;
  logic [BANKS-1:0][7:0]  drain_address;
  word_t [BANKS-1:0]      drain_word;

  // target column, rounding in 9 bits
  for (genvar k = 0; k < 2; k++) begin : g_pixel
    logic [8:0] rounded;

    assign color_pixel[k]   = color_data[28*k +: 28];
    assign source_column[k] = {color_beat[5:0], 1'(k)};
    assign rounded          = {1'b0, color_pixel[k].disparity} + 9'd2;
    assign shift[k]         = 7'(rounded >> 2);
    assign target[k]        = {1'b0, source_column[k]} - {1'b0, shift[k]};
  end

  assign color_ready = ~target_valid | issue_accept;
  assign target_load = color_valid & color_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid <= 1'b0;
    end else if (color_ready) begin
      target_valid <= color_valid;
    end
  end

  clock_gate u_target_gate (
    .clk        (clk),
    .enable     (target_load),
    .test_enable(scan_en),
    .gated_clk  (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_row    <= color_beat[9:6];
    target_column <= target;
    target_pixel  <= color_pixel;
    target_same   <= (target[0] == target[1]);
    target_larger <= (color_pixel[1].disparity > color_pixel[0].disparity);
  end

  // drop outside the geometry, resolve a pair on one word
  for (genvar k = 0; k < 2; k++) begin : g_keep
    assign keep[k] = ~target_column[k][7]
                   & (target_column[k][6:0] < warp_col_limit)
                   & ({1'b0, target_row} < warp_row_limit);
  end

  assign need[0] = keep[0] & ~(target_same & target_larger);
  assign need[1] = keep[1] & ~(target_same & ~target_larger);

  // issue: pixel 0 goes first when both need one bank
  assign go[0] = pending[0] & credit[issue_bank[0]];
  assign go[1] = pending[1] & credit[issue_bank[1]] & ~(pending[0] & (issue_bank[0] == issue_bank[1]));
  assign issue_accept = (~pending[0] | go[0]) & (~pending[1] | go[1]);
  assign issue_load   = issue_accept & target_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 2'b00;
    end else if (issue_accept) begin
      pending <= target_valid ? need : 2'b00;
    end else begin
      pending <= pending & ~go;
    end
  end

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue_load),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  // a generate loop, since Icarus rejects a select inside a packed element with a procedural loop index
  for (genvar k = 0; k < 2; k++) begin : g_issue
    always_ff @(posedge issue_clk) begin
      issue_bank[k]    <= target_column[k][1:0];
      issue_address[k] <= {target_row, target_column[k][5:2]};
      issue_pixel[k]   <= target_pixel[k];
    end
  end

  // bank request: luma load, else read, else drain
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_first[b]   = pending[0] & (issue_bank[0] == 2'(b));
      read_issue[b]   = (go[0] & (issue_bank[0] == 2'(b))) | (go[1] & (issue_bank[1] == 2'(b)));
      read_address[b] = read_first[b] ? issue_address[0] : issue_address[1];
      bank_busy[b]    = read_issue[b] | load_write;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      warp_bank_ce[b]    = load_write | read_issue[b] | drain_fire[b];
      warp_bank_we[b]    = load_write | drain_fire[b];
      warp_bank_wdata[b] = load_write ? load_wdata[b] : {1'b1, drain_word[b]};
      if (load_write) begin
        warp_bank_addr[b] = load_address;
      end else if (read_issue[b]) begin
        warp_bank_addr[b] = read_address[b];
      end else begin
        warp_bank_addr[b] = drain_address[b];
      end
    end
  end

  logic [BANKS-1:0] bank_idle;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // read pipeline: request, macro, data
    logic [2:0]       stage_valid;
    logic [2:0][7:0]  stage_address;
    pixel_t [2:0]     stage_pixel;
    logic [38:0]      read_word;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 3'b000;
      end else begin
        stage_valid <= {stage_valid[1:0], read_issue[b]};
      end
    end

    always_ff @(posedge clk) begin
      stage_address <= {stage_address[1:0], read_address[b]};
      stage_pixel   <= {stage_pixel[1:0], read_first[b] ? issue_pixel[0] : issue_pixel[1]};
      read_word     <= warp_bank_rdata[b];
    end

    // posted-write queue
    logic [QUEUE_DEPTH-1:0]       entry_valid;
    logic [7:0]                   entry_address [QUEUE_DEPTH];
    word_t                        entry_word    [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0]       entry_write;
    logic [QUEUE_DEPTH-1:0]       entry_match;
    logic [QUEUE_DEPTH-1:0]       entry_larger;
    logic [QUEUE_DEPTH-1:0]       drain_select;
    logic [QUEUE_DEPTH-1:0]       free_select;

    // last two writes, which reads in flight did not see
    logic             recent_valid;
    logic [7:0]       recent_address;
    word_t [1:0]      recent_word;

    logic [7:0] oldest_address;
    word_t      oldest_word;
    logic       bank_credit;

    always_comb begin
      drain_select = '0;
      for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
        if (entry_valid[i]) begin
          drain_select = '0;
          drain_select[i] = 1'b1;
        end
      end
      free_select = '0;
      for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
        if (!entry_valid[i]) begin
          free_select = '0;
          free_select[i] = 1'b1;
        end
      end
      oldest_address = '0;
      oldest_word = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        oldest_address = oldest_address | ({8{drain_select[i]}} & entry_address[i]);
        oldest_word = oldest_word | ({$bits(word_t){drain_select[i]}} & entry_word[i]);
      end
    end

    assign drain_address[b] = oldest_address;
    assign drain_word[b]    = oldest_word;

    assign drain_fire[b] = (|entry_valid) & ~bank_busy[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        recent_valid <= 1'b0;
      end else begin
        recent_valid <= drain_fire[b];
      end
    end

    always_ff @(posedge clk) begin
      recent_address <= drain_address[b];
      recent_word    <= {recent_word[0], drain_word[b]};
    end

    // merge: newest copy of the word, then the Z-test
    logic       merge_valid;
    logic [7:0] merge_address;
    pixel_t     merge_pixel;
    logic       queue_hit;
    logic [1:0] recent_match;
    logic [1:0] recent_larger;
    logic       use_recent0;
    logic       use_recent1;
    logic       use_read;
    logic       read_larger;
    logic       win;
    word_t      old_word;
    word_t      new_word;
    logic       release_now;
    logic       release_held;

    assign merge_valid   = stage_valid[2];
    assign merge_address = stage_address[2];
    assign merge_pixel   = stage_pixel[2];

    // The address comparisons are made a cycle ahead, against the queue and recent writes as
    // they will stand when the pixel in the middle read stage reaches the merge.
    logic [7:0]             next_address;
    logic [QUEUE_DEPTH-1:0] match_ahead;
    logic [1:0]             recent_ahead;

    assign next_address = stage_address[1];

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_compare
      // Icarus cannot read a field of an element of an unpacked struct array, so the entry is copied first.
      word_t compared_word;

      assign compared_word   = entry_word[i];
      assign match_ahead[i]  = entry_write[i]
                             ? (merge_address == next_address)
                             : entry_valid[i] & ~(drain_fire[b] & drain_select[i]) & (entry_address[i] == next_address);
      assign entry_larger[i] = merge_pixel.disparity > compared_word.disparity;
    end

    assign recent_ahead[0] = drain_fire[b] & (drain_address[b] == next_address);
    assign recent_ahead[1] = recent_valid & (recent_address == next_address);

    always_ff @(posedge clk) begin
      entry_match  <= match_ahead;
      recent_match <= recent_ahead;
    end

    for (genvar k = 0; k < 2; k++) begin : g_recent
      assign recent_larger[k] = merge_pixel.disparity > recent_word[k].disparity;
    end

    assign queue_hit   = |entry_match;
    assign use_recent0 = ~queue_hit & recent_match[0];
    assign use_recent1 = ~queue_hit & ~recent_match[0] & recent_match[1];
    assign use_read    = ~queue_hit & ~recent_match[0] & ~recent_match[1];
    assign read_larger = ~read_word[38] | (merge_pixel.disparity > read_word[37:30]);

    // The comparisons run against every candidate at once and only the one-bit results are
    // selected, which keeps the Z-test off the end of the data multiplexer.
    assign win = (|(entry_match & entry_larger))
               | (use_recent0 & recent_larger[0])
               | (use_recent1 & recent_larger[1])
               | (use_read & read_larger);

    always_comb begin
      old_word = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        old_word = old_word | ({$bits(word_t){entry_match[i]}} & entry_word[i]);
      end
      if (use_recent0) begin
        old_word = recent_word[0];
      end else if (use_recent1) begin
        old_word = recent_word[1];
      end else if (use_read) begin
        old_word = read_word[37:0];
      end
    end

    assign new_word.disparity = merge_pixel.disparity;
    assign new_word.cr        = merge_pixel.cr;
    assign new_word.cb        = merge_pixel.cb;
    assign new_word.luma      = old_word.luma;

    assign entry_write = {QUEUE_DEPTH{merge_valid & win}} & (queue_hit ? entry_match : free_select);

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic       entry_clk;
      logic [7:0] stored_address;
      word_t      stored_word;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write[i]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_address <= merge_address;
        stored_word    <= new_word;
      end

      assign entry_address[i] = stored_address;
      assign entry_word[i]    = stored_word;
    end

    // An entry merged in the cycle it drains stays valid with the newer word.
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid <= '0;
      end else begin
        entry_valid <= entry_write | (entry_valid & ~({QUEUE_DEPTH{drain_fire[b]}} & drain_select));
      end
    end

    // Reservations cover the queue and the reads in flight. A merge or a lost Z-test gives its
    // reservation back one cycle late, to keep the Z-test out of the credit path.
    logic [COUNT_WIDTH-1:0] reserved;
    logic [COUNT_WIDTH-1:0] reserved_next;

    assign release_now = merge_valid
                       & (~win | (queue_hit & ~(drain_fire[b] & (|(entry_match & drain_select)))));
    assign reserved_next = reserved
                         + COUNT_WIDTH'(read_issue[b])
                         - COUNT_WIDTH'(drain_fire[b])
                         - COUNT_WIDTH'(release_held);

    always_ff @(posedge clk) begin
      if (reset) begin
        reserved     <= '0;
        release_held <= 1'b0;
        bank_credit  <= 1'b1;
      end else begin
        reserved     <= reserved_next;
        release_held <= release_now;
        bank_credit  <= (reserved_next < COUNT_WIDTH'(QUEUE_DEPTH));
      end
    end

    assign credit[b] = bank_credit;

    assign bank_idle[b] = ~(|stage_valid) & ~(|entry_valid);
  end

  assign warp_idle = ~target_valid & ~(|pending) & (&bank_idle);

endmodule
