// Output formatter: credit FIFO of beats in front of the registered output port.
// The fill controller holds one credit per entry, counting the output register, and issues work only against
// credit, so a beat always finds room. A beat that finds the FIFO empty goes straight to the output register.
module out_format #(
  parameter int OUTPUT_DEPTH = 24
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // beats from the fill controller
  input  logic        beat_valid,
  input  logic [59:0] beat_data,
  input  logic        beat_last,
  output logic        beat_credit,

  // output port
  output logic        out_valid,
  output logic [59:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  localparam int ENTRIES     = OUTPUT_DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(ENTRIES - 1);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic                   stored;
  logic                   pop;
  logic                   output_free;
  logic                   bypass;
  logic                   push;
  logic                   take_head;

  assign stored      = (count != '0);
  assign pop         = out_valid & out_ready;
  assign output_free = ~out_valid | pop;
  assign bypass      = beat_valid & ~stored & output_free;
  assign push        = beat_valid & ~bypass;
  assign take_head   = stored & output_free;

  // entries
  logic [ENTRIES-1:0][60:0] entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [60:0] entry_beat;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push & (write_index == INDEX_WIDTH'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= {beat_last, beat_data};
    end

    assign entry[i] = entry_beat;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (take_head) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(take_head);
    end
  end

  // output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_free & (stored | beat_valid)),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // Oldest stored beat, taken out whole because Icarus rejects a select inside a variably indexed element.
  logic [60:0] stored_beat;

  assign stored_beat = entry[read_index];

  always_ff @(posedge output_clk) begin
    if (stored) begin
      out_data <= stored_beat[59:0];
    end else begin
      out_data <= beat_data;
    end
  end

  // out_last sits outside the gated register so that it can take the reset, and no control
  // output is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else if (output_free & (stored | beat_valid)) begin
      out_last <= stored ? stored_beat[60] : beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= stored | beat_valid;
      end
      beat_credit <= pop;
    end
  end

endmodule
