// Pilot queue with its head read straight from the entries
module afc_loop_fifo #(
  parameter int WIDTH = 46,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0]   count;

  // storage
  always_ff @(posedge clk) begin
    if (push)
      entry[write_index] <= push_data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end
    else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      if (push && !pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
        full <= count == (INDEX_W + 1)'(DEPTH - 1);
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
        empty <= count == (INDEX_W + 1)'(1);
        full <= 1'b0;
      end
    end
  end

  assign head_data = entry[read_index];

endmodule
