// Queue for one slice: two 64x64 register files side by side and a two-entry output stage.
// Entries are written in arrival order, and a word is read ahead whenever the output stage has a place
// for it, counting the read still in flight. The head register drives the slice port, and the second
// register takes the word that arrives while the slice holds the head.

module rxv_hub_queue
  import rxv_pkg::*;
#(
  parameter int WIDTH = HDR_COMMAND + 1
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             almost_full,
  output logic             occupied,
  output logic             slice_valid,
  output logic [127:0]     slice_data,
  input  logic             slice_ready
);

  // Writes that can still follow the count that sets the flag: the entry in the input stage, the header
  // accepted at the edge that registers the flag and the one accepted while hdr_ready falls.
  localparam int READY_MARGIN = 3;
  localparam int ADDRESS_BITS = 6;

  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   count;
  logic [ADDRESS_BITS:0]   count_next;
  logic                    stored;
  logic                    read_enable;
  logic                    in_flight;
  logic [127:0]            write_word;
  // The reserved bits above the entry are written as zero and never read back.
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]            read_word;
  // verilator lint_on UNUSEDSIGNAL

  logic                    head_valid;
  logic [WIDTH-1:0]        head_data;
  logic                    skid_valid;
  logic [WIDTH-1:0]        skid_data;
  logic [WIDTH-1:0]        head_if_taken;
  logic [WIDTH-1:0]        head_if_held;
  logic                    room;

  // Storage
  assign write_word = {{(128 - WIDTH){1'b0}}, push_data};

  rxv_regfile_64x64 u_low (
    .clk           (clk),
    .write_enable  (push_valid),
    .write_address (write_pointer),
    .write_data    (write_word[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_word[63:0])
  );

  rxv_regfile_64x64 u_high (
    .clk           (clk),
    .write_enable  (push_valid),
    .write_address (write_pointer),
    .write_data    (write_word[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_word[127:64])
  );

  // Read ahead
  assign room = ~(head_valid & (skid_valid | in_flight));
  assign read_enable = stored & room;

  always_comb begin
    count_next = count;
    if (push_valid & ~read_enable) begin
      count_next = count + 1'b1;
    end else if (~push_valid & read_enable) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      stored <= 1'b0;
      almost_full <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      stored <= (count_next != '0);
      almost_full <= (count_next > (ADDRESS_BITS + 1)'(QUEUE_DEPTH - READY_MARGIN));
      in_flight <= read_enable;
    end
  end

  // Output stage
  // The read-ahead rule lets a word arrive only while the second register is empty, and the second
  // register fills only while the slice holds the head. slice_ready then just picks between two
  // prepared heads, which keeps the late ready input to one mux in front of the data registers.
  assign slice_valid = head_valid & port_rst_n;
  assign slice_data = {{(128 - WIDTH){1'b0}}, head_data};

  always_comb begin
    head_if_taken = head_data;
    if (skid_valid) begin
      head_if_taken = skid_data;
    end else if (in_flight) begin
      head_if_taken = read_word[WIDTH-1:0];
    end
    head_if_held = (~head_valid & in_flight) ? read_word[WIDTH-1:0] : head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      head_valid <= slice_ready ? (skid_valid | in_flight) : (head_valid | in_flight);
      head_data <= slice_ready ? head_if_taken : head_if_held;
      skid_valid <= ~slice_ready & (skid_valid | (head_valid & in_flight));
      if (head_valid & in_flight) begin
        skid_data <= read_word[WIDTH-1:0];
      end
    end
  end

  assign occupied = stored | in_flight | head_valid | skid_valid;

endmodule
