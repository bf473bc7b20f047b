// Fill window: three rows by four columns around the center pair, fed from the banks and the two row copies.
// The lead row comes from the bank read data, four columns a slot pair, and the two rows above from the row copies,
// two columns a step. Each step shifts the window by two columns. Validity is masked at the tile borders and by the
// fill set's geometry when the center pair is presented to the lanes, one pixel per lane and cycle.
module fill_window #(
  parameter int FILL_LANES = 2
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // read data
  input  logic [3:0][38:0]                 fill_bank_rdata,
  input  logic [1:0][63:0]                 copy_read_data,

  // geometry of the fill sets
  input  logic [1:0][6:0]                  fill_col_limit,
  input  logic [1:0][4:0]                  fill_row_limit,

  // steps
  input  logic                             lead_load,
  input  logic                             copy_load,
  input  logic                             copy_mid_macro,
  input  logic                             shift,
  input  logic                             shift_half,
  input  logic                             shift_valid,
  input  logic [3:0]                       shift_row,
  input  logic [4:0]                       shift_pair,
  input  logic                             shift_buffer,
  input  logic                             shift_last_pass,
  output logic [3:0][30:0]                 lead_pixels,

  // lane inputs
  output logic [FILL_LANES-1:0]            lane_valid,
  output logic                             lane_buffer,
  output logic                             lane_last_pass,
  output logic [FILL_LANES-1:0][9:0]       lane_tag,
  output logic [FILL_LANES-1:0][30:0]      lane_center,
  output logic [FILL_LANES-1:0][7:0][30:0] lane_neighbors
);

  // lead word
  logic lead_clk;

  clock_gate u_lead_gate (
    .clk        (clk),
    .enable     (lead_load),
    .test_enable(scan_en),
    .gated_clk  (lead_clk)
  );

  // Loops that select inside a packed element are generate loops, because Icarus rejects such a select
  // with a procedural loop index.
  for (genvar k = 0; k < 4; k++) begin : g_lead
    always_ff @(posedge lead_clk) begin
      lead_pixels[k] <= {fill_bank_rdata[k][38], fill_bank_rdata[k][29:0]};
    end
  end

  // row-copy words
  logic [1:0][30:0] copy_upper;
  logic [1:0][30:0] copy_mid;
  logic             copy_clk;

  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (copy_load),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (copy_mid_macro) begin
      copy_mid   <= copy_read_data[1][61:0];
      copy_upper <= copy_read_data[0][61:0];
    end else begin
      copy_mid   <= copy_read_data[0][61:0];
      copy_upper <= copy_read_data[1][61:0];
    end
  end

  // step inputs, rows above, center and below
  logic [2:0][1:0][30:0] incoming;

  assign incoming[0] = copy_upper;
  assign incoming[1] = copy_mid;
  assign incoming[2] = shift_half ? lead_pixels[3:2] : lead_pixels[1:0];

  // window columns 2m-1 to 2m+2 of center pair m, and column 2m+3 waiting for the next step
  logic [2:0][3:0][30:0] window;
  logic [2:0][30:0]      carry;
  logic                  window_clk;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_window
    always_ff @(posedge window_clk) begin
      window[row] <= {incoming[row][0], carry[row], window[row][3:2]};
      carry[row]  <= incoming[row][1];
    end
  end

  // The window of a step holds the center pair of the step before, so its descriptor waits one step here.
  logic       carry_valid;
  logic [3:0] carry_row;
  logic [4:0] carry_pair;
  logic       carry_buffer;
  logic       carry_last_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
    end else if (shift) begin
      carry_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      carry_row       <= shift_row;
      carry_pair      <= shift_pair;
      carry_buffer    <= shift_buffer;
      carry_last_pass <= shift_last_pass;
    end
  end

  // edge masks, rows r-1 to r+1 and columns 2m-1 to 2m+2
  logic [6:0] col_limit;
  logic [4:0] row_limit;
  logic [6:0] center_column;
  logic [4:0] center_row;
  logic [2:0] row_inside;
  logic [3:0] column_inside;

  assign col_limit     = fill_col_limit[carry_buffer];
  assign row_limit     = fill_row_limit[carry_buffer];
  assign center_column = {1'b0, carry_pair, 1'b0};
  assign center_row    = {1'b0, carry_row};

  assign row_inside[0]    = (carry_row != 4'd0);
  assign row_inside[1]    = (center_row < row_limit);
  assign row_inside[2]    = ((center_row + 5'd1) < row_limit);
  assign column_inside[0] = (carry_pair != 5'd0);
  assign column_inside[1] = (center_column < col_limit);
  assign column_inside[2] = ((center_column + 7'd1) < col_limit);
  assign column_inside[3] = ((center_column + 7'd2) < col_limit);

  // Neighbour positions in the window, two bits each for NW N NE W E SW S SE from bit 0 up. The column counts from
  // the one left of the center pixel, so offsets -1 to 1 become 0 to 2. Flat vectors, because Icarus reads no
  // array parameters.
  localparam logic [15:0] NEIGHBOR_ROW    = {2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [15:0] NEIGHBOR_COLUMN = {2'd2, 2'd1, 2'd0, 2'd2, 2'd0, 2'd2, 2'd1, 2'd0};

  logic [1:0]      center_inside;
  logic [1:0][7:0] neighbor_inside;

  for (genvar p = 0; p < 2; p++) begin : g_inside
    assign center_inside[p] = row_inside[1] & column_inside[1 + p];

    for (genvar k = 0; k < 8; k++) begin : g_neighbor
      assign neighbor_inside[p][k] = center_inside[p] & row_inside[NEIGHBOR_ROW[2 * k +: 2]]
                                     & column_inside[p + NEIGHBOR_COLUMN[2 * k +: 2]];
    end
  end

  // presented center pair
  logic [1:0]      center_mask;
  logic [1:0][7:0] neighbor_mask;
  logic [3:0]      center_row_held;
  logic [4:0]      center_pair_held;
  logic            first_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_fire <= 1'b0;
    end else begin
      first_fire <= shift & carry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      center_mask      <= center_inside;
      neighbor_mask    <= neighbor_inside;
      center_row_held  <= carry_row;
      center_pair_held <= carry_pair;
      lane_buffer      <= carry_buffer;
      lane_last_pass   <= carry_last_pass;
    end
  end

  // center pixel and neighbours at window column 1 + p
  logic [1:0][30:0]      position_center;
  logic [1:0][7:0][30:0] position_neighbors;

  for (genvar p = 0; p < 2; p++) begin : g_position
    assign position_center[p] = {window[1][1 + p][30] & center_mask[p], window[1][1 + p][29:0]};

    for (genvar k = 0; k < 8; k++) begin : g_neighbor
      localparam int ROW    = NEIGHBOR_ROW[2 * k +: 2];
      localparam int COLUMN = p + NEIGHBOR_COLUMN[2 * k +: 2];

      assign position_neighbors[p][k] = {window[ROW][COLUMN][30] & neighbor_mask[p][k], window[ROW][COLUMN][29:0]};
    end
  end

  if (FILL_LANES == 2) begin : g_two_lanes
    assign lane_valid     = {2{first_fire}};
    assign lane_center    = position_center;
    assign lane_neighbors = position_neighbors;
    assign lane_tag[0]    = {center_row_held, center_pair_held, 1'b0};
    assign lane_tag[1]    = {center_row_held, center_pair_held, 1'b1};
  end else begin : g_one_lane
    // One lane takes the left pixel of the pair in the first cycle and the right one in the second.
    logic second_fire;

    always_ff @(posedge clk) begin
      if (reset) begin
        second_fire <= 1'b0;
      end else begin
        second_fire <= first_fire;
      end
    end

    assign lane_valid        = first_fire | second_fire;
    assign lane_center[0]    = position_center[second_fire];
    assign lane_neighbors[0] = position_neighbors[second_fire];
    assign lane_tag[0]       = {center_row_held, center_pair_held, second_fire};
  end

endmodule
