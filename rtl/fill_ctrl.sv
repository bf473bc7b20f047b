// Fill controller: the slot schedule, passes and rows of the fill side, the row-copy addressing and the write-back.
// Each slot pair reads one lead-row word from the four banks in its even cycle and carries two window steps, each
// step advancing the window by two columns. The lanes return every word at a fixed latency; it is written back in an
// odd cycle, or in the last pass sent to the output formatter as beats. A slot pair is issued only while the output
// formatter has credit for the beats it produces, so back-pressure stops issue and never a pipeline stage.
module fill_ctrl #(
  parameter int FILL_LANES   = 2,
  parameter int OUTPUT_DEPTH = 24
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // tile hand-over
  input  logic                        tile_ready,
  input  logic                        warp_buffer,
  output logic                        tile_take,
  output logic                        fill_busy,
  input  logic [1:0][1:0]             fill_passes,

  // bank fill ports
  output logic [3:0]                  fill_bank_ce,
  output logic [3:0]                  fill_bank_we,
  output logic [3:0][7:0]             fill_bank_addr,
  output logic [3:0][38:0]            fill_bank_wdata,

  // row-copy macros
  output logic [1:0]                  copy_read_enable,
  output logic [1:0][5:0]             copy_read_address,
  output logic [1:0]                  copy_write_enable,
  output logic [1:0][5:0]             copy_write_address,
  output logic [63:0]                 copy_write_data,
  output logic [63:0]                 copy_write_mask,

  // window steps
  output logic                        lead_load,
  output logic                        copy_load,
  output logic                        copy_mid_macro,
  output logic                        shift,
  output logic                        shift_half,
  output logic                        shift_valid,
  output logic [3:0]                  shift_row,
  output logic [4:0]                  shift_pair,
  output logic                        shift_buffer,
  output logic                        shift_last_pass,
  input  logic [3:0][30:0]            lead_pixels,

  // lane results
  input  logic                        result_valid,
  input  logic                        result_last_pass,
  input  logic [9:0]                  result_tag,
  input  logic [FILL_LANES-1:0][30:0] result_pixel,

  // output formatter
  output logic                        beat_valid,
  output logic [59:0]                 beat_data,
  output logic                        beat_last,
  input  logic                        beat_credit
);

  localparam int CREDIT_WIDTH = $clog2(OUTPUT_DEPTH + 1);
  localparam logic [1:0] PAIR_GAP = (FILL_LANES == 2) ? 2'd1 : 2'd3;

  // sequencer state
  logic                    phase;
  logic [1:0]              gap;
  logic                    running;
  logic [4:0]              period;
  logic [3:0]              slot;
  logic [1:0]              pass;
  logic                    buffer;
  logic                    next_pending;
  logic                    next_buffer;
  logic                    tail_pending;
  logic [CREDIT_WIDTH-1:0] credit;

  logic                    last_pass;
  logic                    decision_open;
  logic                    pair_wanted;
  logic                    take_wanted;
  logic                    lead;
  logic [3:0]              lead_row;
  logic                    mid;
  logic [3:0]              mid_row;
  logic [3:0]              word;
  logic [1:0]              need;
  logic                    issue;

  assign last_pass = ({1'b0, pass} + 3'd1) >= {1'b0, fill_passes[buffer]};

  // Decisions fall in odd cycles so that reads stay in even ones. With no tile running nothing is written back,
  // so the schedule restarts at once and the tile latency does not depend on the slot phase.
  assign decision_open = (gap == 2'd0) & (phase | ~running);

  // slot pair contents
  always_comb begin
    pair_wanted = 1'b0;
    take_wanted = 1'b0;
    lead        = 1'b0;
    lead_row    = period[3:0];
    mid         = 1'b0;
    mid_row     = period[3:0] - 4'd1;
    word        = slot;

    if (!running) begin
      word     = 4'd0;
      lead_row = 4'd0;
      if (tile_ready) begin
        pair_wanted = 1'b1;
        take_wanted = 1'b1;
        lead        = 1'b1;
      end else if (tail_pending) begin
        pair_wanted = 1'b1;
      end
    end else begin
      pair_wanted = 1'b1;
      mid         = (period != 5'd0);
      if (period != 5'd16) begin
        lead = 1'b1;
      end else begin
        lead_row = 4'd0;
        if (!last_pass || next_pending) begin
          lead = 1'b1;
        end else if (slot == 4'd0 && tile_ready) begin
          lead        = 1'b1;
          take_wanted = 1'b1;
        end
      end
    end
  end

  // The first step of a slot pair completes the center pair left open by the previous slot pair.
  assign need  = {1'b0, tail_pending} + {1'b0, mid & last_pass};
  assign issue = decision_open & pair_wanted & (credit >= CREDIT_WIDTH'(need));

  assign tile_take = issue & take_wanted & ~reset;

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      phase        <= 1'b0;
      gap          <= 2'd0;
      running      <= 1'b0;
      period       <= 5'd0;
      slot         <= 4'd0;
      pass         <= 2'd0;
      buffer       <= 1'b0;
      next_pending <= 1'b0;
      next_buffer  <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      phase <= ~phase & ~issue;
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      if (issue) begin
        gap          <= PAIR_GAP;
        tail_pending <= mid & last_pass;

        if (!running) begin
          if (take_wanted) begin
            running <= 1'b1;
            buffer  <= warp_buffer;
            pass    <= 2'd0;
            period  <= 5'd0;
            slot    <= 4'd1;
          end
        end else begin
          if (take_wanted) begin
            next_pending <= 1'b1;
            next_buffer  <= warp_buffer;
          end

          slot <= slot + 4'd1;
          if (slot == 4'd15) begin
            if (period != 5'd16) begin
              period <= period + 5'd1;
            end else if (!last_pass) begin
              pass   <= pass + 2'd1;
              period <= 5'd1;
            end else if (next_pending) begin
              buffer       <= next_buffer;
              pass         <= 2'd0;
              period       <= 5'd1;
              next_pending <= 1'b0;
            end else begin
              running <= 1'b0;
            end
          end
        end
      end
    end
  end

  // credit counter
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= CREDIT_WIDTH'(OUTPUT_DEPTH);
    end else begin
      credit <= credit - (issue ? CREDIT_WIDTH'(need) : '0) + CREDIT_WIDTH'(beat_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_busy <= 1'b0;
    end else begin
      fill_busy <= running | tail_pending | (credit != CREDIT_WIDTH'(OUTPUT_DEPTH));
    end
  end

  // slot pair held for its two steps
  logic       pair_issue;
  logic       pair_lead;
  logic [1:0] pair_lead_row;
  logic [3:0] pair_word;
  logic       pair_mid;
  logic [3:0] pair_mid_row;
  logic       pair_buffer;
  logic       pair_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_issue <= 1'b0;
    end else begin
      pair_issue <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pair_lead     <= lead;
      pair_lead_row <= lead_row[1:0];
      pair_word     <= word;
      pair_mid      <= mid;
      pair_mid_row  <= mid_row;
      pair_buffer   <= buffer;
      pair_last     <= last_pass;
    end
  end

  // second step, one or two cycles after the first
  logic step_second;

  if (FILL_LANES == 2) begin : g_second_two_lanes
    always_ff @(posedge clk) begin
      if (reset) begin
        step_second <= 1'b0;
      end else begin
        step_second <= pair_issue;
      end
    end
  end else begin : g_second_one_lane
    logic pair_issue_delayed;

    always_ff @(posedge clk) begin
      if (reset) begin
        pair_issue_delayed <= 1'b0;
        step_second        <= 1'b0;
      end else begin
        pair_issue_delayed <= pair_issue;
        step_second        <= pair_issue_delayed;
      end
    end
  end

  // step stages E0 to E3
  typedef struct packed {
    logic       half;
    logic       lead;
    logic [1:0] lead_row;
    logic [3:0] word;
    logic       mid;
    logic [3:0] mid_row;
    logic       buffer;
    logic       last;
  } step_t;

  // The stages are packed and the step is a concatenation in field order, because Icarus reads neither
  // a field of an unpacked struct array nor an assignment pattern with member names.
  logic  step_valid;
  step_t step;
  logic  [3:1] stage_valid;
  step_t [3:1] stage;

  assign step_valid = pair_issue | step_second;
  assign step = {step_second, pair_lead, pair_lead_row, pair_word, pair_mid, pair_mid_row, pair_buffer, pair_last};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= step;
    stage[2] <= stage[1];
    stage[3] <= stage[2];
  end

  // row-copy reads, presented in E1: mid row from its own macro, the row above from the other one
  logic       upper_slot;
  logic [4:0] step_pair;

  // slot bit of row r-1
  assign upper_slot = step.mid_row[1] ^ ~step.mid_row[0];
  assign step_pair = {step.word, step.half};

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_read_enable <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (step.mid_row[0] == 1'(k)) begin
          copy_read_enable[k] <= step_valid & step.mid;
        end else begin
          copy_read_enable[k] <= step_valid & step.mid & (step.mid_row != 4'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int k = 0; k < 2; k++) begin
        if (step.mid_row[0] == 1'(k)) begin
          copy_read_address[k] <= {step.mid_row[1], step_pair};
        end else begin
          copy_read_address[k] <= {upper_slot, step_pair};
        end
      end
    end
  end

  // row-copy writes of the lead word, one half in E3 of each step
  logic copy_write_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_write_enable <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        copy_write_enable[k] <= stage_valid[2] & stage[2].lead & (stage[2].lead_row[0] == 1'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      copy_write_address <= {2{stage[2].lead_row[1], stage[2].word, stage[2].half}};
      copy_write_half    <= stage[2].half;
    end
  end

  assign copy_write_data = copy_write_half ? {2'b0, lead_pixels[3], lead_pixels[2]}
                                           : {2'b0, lead_pixels[1], lead_pixels[0]};
  assign copy_write_mask = {2'b0, {62{1'b1}}};

  // window controls
  assign copy_load       = stage_valid[2];
  assign copy_mid_macro  = stage[2].mid_row[0];
  assign lead_load       = stage_valid[2] & ~stage[2].half & stage[2].lead;
  assign shift           = stage_valid[3];
  assign shift_half      = stage[3].half;
  assign shift_valid     = stage[3].mid;
  assign shift_row       = stage[3].mid_row;
  assign shift_pair      = {stage[3].word, stage[3].half};
  assign shift_buffer    = stage[3].buffer;
  assign shift_last_pass = stage[3].last;

  // result position inside its word
  logic word_end;
  logic complete;

  if (FILL_LANES == 2) begin : g_word_end_two_lanes
    assign word_end = result_tag[1];
  end else begin : g_word_end_one_lane
    assign word_end = (result_tag[1:0] == 2'd3);
  end

  assign complete = result_valid & ~result_last_pass & word_end;

  // first pixels of a word
  localparam int PACK_SIZE = (FILL_LANES == 2) ? 2 : 3;

  logic [PACK_SIZE-1:0][30:0] pack;
  logic                       pack_clk;

  clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (result_valid & ~word_end),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  if (FILL_LANES == 2) begin : g_pack_two_lanes
    always_ff @(posedge pack_clk) begin
      pack <= result_pixel;
    end
  end else begin : g_pack_one_lane
    always_ff @(posedge pack_clk) begin
      case (result_tag[1:0])
        2'd0:    pack[0] <= result_pixel[0];
        2'd1:    pack[1] <= result_pixel[0];
        default: pack[2] <= result_pixel[0];
      endcase
    end
  end

  // write-back word
  logic [3:0][30:0] write_pixels;
  logic [3:0][38:0] write_word;
  logic [7:0]       write_address;
  logic             write_clk;

  assign write_pixels = {result_pixel, pack};

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (complete),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // a generate loop, since Icarus rejects a select inside a packed element with a procedural loop index
  for (genvar k = 0; k < 4; k++) begin : g_write_word
    always_ff @(posedge write_clk) begin
      write_word[k] <= {write_pixels[k][30], 8'b0, write_pixels[k][29:0]};
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= {result_tag[9:6], result_tag[5:2]};
  end

  assign fill_bank_wdata = write_word;

  // A word completes in a fixed slot phase. When the next cycle is a read slot it waits one cycle in
  // write_word, which holds it until the following word completes.
  logic write_slot;
  logic write_now;
  logic write_pending;

  assign write_slot = ~phase & ~issue;
  assign write_now  = write_slot & (complete | write_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (complete | write_pending) & ~write_now;
    end
  end

  // bank requests, reads in even cycles and writes in odd ones
  logic       bank_ce;
  logic       bank_we;
  logic [7:0] bank_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= issue ? lead : write_now;
      bank_we <= ~issue & write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bank_addr <= {lead_row, word};
    end else if (complete) begin
      bank_addr <= {result_tag[9:6], result_tag[5:2]};
    end else if (write_now) begin
      bank_addr <= write_address;
    end
  end

  assign fill_bank_ce   = {4{bank_ce}};
  assign fill_bank_we   = {4{bank_we}};
  assign fill_bank_addr = {4{bank_addr}};

  // last-pass beats
  logic        beat_ready;
  logic [59:0] beat_pixels;
  logic        beat_final;
  logic        beat_clk;

  if (FILL_LANES == 2) begin : g_beat_two_lanes
    assign beat_ready  = result_valid & result_last_pass;
    assign beat_pixels = {result_pixel[FILL_LANES - 1][29:0], result_pixel[0][29:0]};
    assign beat_final  = (result_tag == {4'd15, 6'd62});
  end else begin : g_beat_one_lane
    assign beat_ready  = result_valid & result_last_pass & result_tag[0];
    assign beat_pixels = {result_pixel[0][29:0], result_tag[1] ? pack[PACK_SIZE - 1][29:0] : pack[0][29:0]};
    assign beat_final  = (result_tag == {4'd15, 6'd63});
  end

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_ready),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_ready;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= beat_pixels;
    beat_last <= beat_final;
  end

endmodule
