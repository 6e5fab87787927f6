module plan_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS:0]       count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_pointer];
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!(push && full && !pop));
      no_underflow: assert (!(pop && !head_valid));
    end
  end

endmodule
