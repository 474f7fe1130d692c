// QP tables of the slice: two banks, each with the bitmap in two 256x128 SRAMs, the E/H/state word in a
// 256x64 and the four message records in another 256x64. Reads come on even cycles and write-backs on
// odd ones, so no SRAM sees both at one edge; the sweep writes the state SRAMs of both banks at once
// while no operation runs.

module rxv_slice_tables
  import rxv_pkg::*;
(
  input  logic              clk,

  // Read at issue
  input  logic              read_enable,
  input  logic [8:0]        read_qp,
  input  logic              read_bank,
  output logic [WINDOW-1:0] read_bitmap,
  output logic [63:0]       read_state,
  output logic [63:0]       read_records,

  // Write-back
  input  logic              write_enable,
  input  logic [8:0]        write_qp,
  input  logic [WINDOW-1:0] write_bitmap,
  input  logic [63:0]       write_state,
  input  logic [63:0]       write_records,

  // Sweep
  input  logic              sweep_write,
  input  logic [7:0]        sweep_address
);

  logic [255:0] bitmap_word;
  logic [255:0] bitmap_read [2];
  logic [63:0]  state_read [2];
  logic [63:0]  records_read [2];
  logic [7:0]   address;
  logic [7:0]   state_address;
  logic [63:0]  state_word;
  logic [1:0]   access;

  // Port signals common to both banks; the enable picks the bank
  assign bitmap_word = 256'(write_bitmap);
  assign address = write_enable ? write_qp[7:0] : read_qp[7:0];
  assign state_address = sweep_write ? sweep_address : address;
  assign state_word = sweep_write ? 64'd0 : write_state;

  // Bank enables
  for (genvar bank = 0; bank < 2; bank++) begin : g_access
    assign access[bank] = (read_enable & (read_qp[8] == 1'(bank))) | (write_enable & (write_qp[8] == 1'(bank)));
  end

  // Bank 0
  rxv_sram_256x128 u_bank0_bitmap_low (
    .clk        (clk),
    .enable     (access[0]),
    .write      (write_enable),
    .address    (address),
    .write_data (bitmap_word[127:0]),
    .read_data  (bitmap_read[0][127:0])
  );

  rxv_sram_256x128 u_bank0_bitmap_high (
    .clk        (clk),
    .enable     (access[0]),
    .write      (write_enable),
    .address    (address),
    .write_data (bitmap_word[255:128]),
    .read_data  (bitmap_read[0][255:128])
  );

  rxv_sram_256x64 u_bank0_state (
    .clk        (clk),
    .enable     (access[0] | sweep_write),
    .write      (write_enable | sweep_write),
    .address    (state_address),
    .write_data (state_word),
    .read_data  (state_read[0])
  );

  rxv_sram_256x64 u_bank0_records (
    .clk        (clk),
    .enable     (access[0]),
    .write      (write_enable),
    .address    (address),
    .write_data (write_records),
    .read_data  (records_read[0])
  );

  // Bank 1
  rxv_sram_256x128 u_bank1_bitmap_low (
    .clk        (clk),
    .enable     (access[1]),
    .write      (write_enable),
    .address    (address),
    .write_data (bitmap_word[127:0]),
    .read_data  (bitmap_read[1][127:0])
  );

  rxv_sram_256x128 u_bank1_bitmap_high (
    .clk        (clk),
    .enable     (access[1]),
    .write      (write_enable),
    .address    (address),
    .write_data (bitmap_word[255:128]),
    .read_data  (bitmap_read[1][255:128])
  );

  rxv_sram_256x64 u_bank1_state (
    .clk        (clk),
    .enable     (access[1] | sweep_write),
    .write      (write_enable | sweep_write),
    .address    (state_address),
    .write_data (state_word),
    .read_data  (state_read[1])
  );

  rxv_sram_256x64 u_bank1_records (
    .clk        (clk),
    .enable     (access[1]),
    .write      (write_enable),
    .address    (address),
    .write_data (write_records),
    .read_data  (records_read[1])
  );

  // Read data of the bank read at the last edge
  assign read_bitmap = bitmap_read[read_bank][WINDOW-1:0];
  assign read_state = state_read[read_bank];
  assign read_records = records_read[read_bank];

endmodule
