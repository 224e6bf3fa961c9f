// Dual-clock FIFO with Gray-coded pointers and flop storage.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3,
  parameter int SYNC_STAGES = 3
) (
  // WRITE SIDE
  input  logic                  write_clk,
  input  logic                  write_rst_n,     // synchronous to write_clk
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,
  output logic                  read_zero_at_write,  // the write side's copy of the read pointer is 0
  input  logic                  read_reset_answered, // the read side has answered this side's reset

  // READ SIDE
  input  logic                  read_clk,
  input  logic                  read_rst_n,      // synchronous to read_clk
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  empty,
  output logic [DEPTH_LOG2:0]   level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_at_write;
  logic [DEPTH_LOG2:0] write_gray_at_read;
  logic [DEPTH_LOG2:0] write_pointer_at_read;
  logic [DEPTH_LOG2:0] write_pointer_next;
  logic [DEPTH_LOG2:0] read_pointer_next;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // WRITE SIDE
  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(SYNC_STAGES)) read_gray_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_at_write)
  );

  // After its reset the write side takes the read pointer as 0 until the read
  // side has answered the reset and the copy shows 0 too. The read side may
  // reset several of its edges later, or not run at all yet, and a copy from
  // before that could show the empty FIFO as full.
  logic                read_reset_seen;
  logic [DEPTH_LOG2:0] read_gray_for_full;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      read_reset_seen <= 1'b0;
    end else if (read_zero_at_write && read_reset_answered) begin
      read_reset_seen <= 1'b1;
    end
  end

  assign read_zero_at_write = (read_gray_at_write == '0);
  assign read_gray_for_full = read_reset_seen ? read_gray_at_write : '0;
  assign full = (write_gray == {~read_gray_for_full[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_for_full[DEPTH_LOG2-2:0]});
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable && !full) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable && !full) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // READ SIDE
  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(SYNC_STAGES)) write_gray_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_at_read)
  );

  assign write_pointer_at_read = from_gray(write_gray_at_read);
  assign level = write_pointer_at_read - read_pointer;
  assign empty = (write_gray_at_read == read_gray);
  assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable && !empty) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

endmodule
