// One result buffer of the slice: a small circular store behind a registered output.
// A pushed word goes straight to the output register when the store is empty and the register is free
// or being taken, and to the store otherwise. The output ready reaches only the valid flag, the pointers
// and the clock gate enables; the word for the output register is chosen without it.

module rxv_slice_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_mode,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             taken,
  output logic             empty
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(ENTRIES - 1);

  logic                    held_valid;
  logic                    main_free;
  logic                    stored_any;
  logic                    load;
  logic                    store_write;
  logic                    store_read;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [WIDTH-1:0]        store [ENTRIES];
  logic [WIDTH-1:0]        next_word;
  logic                    output_clk;

  // Handshake
  assign out_valid = held_valid & port_rst_n;
  assign taken = out_valid & out_ready;
  assign main_free = ~held_valid | out_ready;
  assign stored_any = (stored != '0);
  assign load = main_free & (stored_any | push_valid);
  assign store_read = main_free & stored_any;
  assign store_write = push_valid & ~(main_free & ~stored_any);
  assign empty = ~held_valid & ~stored_any;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (main_free) begin
        held_valid <= stored_any | push_valid;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (store_write & ~store_read) begin
        stored <= stored + 1'b1;
      end else if (~store_write & store_read) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // Store entries, each on its own gated clock
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    rxv_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_write & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign store[entry] = word;
  end

  // Output register
  assign next_word = stored_any ? store[read_pointer] : push_data;

  rxv_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= next_word;
  end

endmodule
