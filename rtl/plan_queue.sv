module plan_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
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

  // each entry loads behind a clock gate of its own
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || (push && write_pointer == POINTER_BITS'(e))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign entries[e] = entry;
  end

  assign head_valid = (count != '0);

  // The head can be held in a register of its own, loaded with the entry after it on a pop
  // and with the pushed record when it would be the only one, so that the reader's logic
  // starts at a flop instead of the entry multiplexer. Its timing is that of the entries.
  if (HEAD_REGISTER) begin : g_head
    logic [WIDTH-1:0] head;
    logic             head_clock;
    logic             last_one;

    assign last_one = (count == (POINTER_BITS + 1)'(1));

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (rst || pop || (push && !head_valid)),
      .test_enable (test_enable),
      .gated_clock (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= (pop && !last_one) ? entries[read_pointer + 1'b1] : push_data;
    end

    assign head_data = head;

    always_ff @(posedge clk) begin
      if (!rst && head_valid) begin
        head_matches: assert (head == entries[read_pointer]);
      end
    end
  end else begin : g_head_entry
    assign head_data = entries[read_pointer];
  end
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!(push && full && !pop));
      no_underflow: assert (!(pop && !head_valid));
    end
  end

endmodule
