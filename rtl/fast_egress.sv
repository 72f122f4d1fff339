module fast_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        setpoint_valid,
  input  logic [31:0] setpoint_word,
  output logic [3:0]  setpoint_space,
  input  logic        resp_valid,
  input  logic [31:0] resp_word,
  output logic        resp_ready,
  output logic        fast_valid,
  output logic [31:0] fast_data,
  input  logic        fast_ready
);

  localparam int DEPTH = 8;

  // entry 0 is the head and drives the port
  logic [DEPTH-1:0][31:0] entry_data;
  logic                   head_valid;
  logic [3:0]             count;
  logic [3:0]             free;

  logic                   pop;
  logic [DEPTH-1:0]       head_copy;
  logic [DEPTH-1:0]       pop_entry;
  logic                   push_response;
  logic [1:0]             push_setpoint;
  logic [1:0][3:0]        kept;
  logic [1:0][3:0]        response_slot;
  logic [1:0][3:0]        count_next;
  logic [1:0][DEPTH-1:0][31:0] entry_next;

  assign fast_valid = head_valid;
  assign fast_data  = entry_data[0];

  assign setpoint_space = free;

  // a response needs two free entries, so a setpoint can never find the queue full
  assign resp_ready = (count < 4'd7);

  assign pop           = head_valid & fast_ready;
  assign push_response = resp_valid & resp_ready;

  // Both outcomes of the pop are prepared, index 1 with a pop and index 0
  // without, so fast_ready, which arrives late, only drives the final select.
  always_comb begin
    for (int popped = 0; popped < 2; popped++) begin
      kept[popped]          = count - 4'(popped);
      push_setpoint[popped] = setpoint_valid & (kept[popped] < 4'(DEPTH));
      response_slot[popped] = kept[popped] + {3'b000, push_setpoint[popped]};
      count_next[popped]    = response_slot[popped] + {3'b000, push_response};
      for (int i = 0; i < DEPTH; i++) begin
        entry_next[popped][i] = entry_data[i];
        if (push_setpoint[popped] && kept[popped] == 4'(i)) begin
          entry_next[popped][i] = setpoint_word;
        end else if (push_response && response_slot[popped] == 4'(i)) begin
          entry_next[popped][i] = resp_word;
        end else if (popped == 1 && i < DEPTH - 1) begin
          entry_next[popped][i] = entry_data[(i + 1) % DEPTH];
        end
      end
    end
  end

  // An entry changes only on a pop, which needs a head, or on a push. Both
  // pushes come from registers in their units, which keeps fast_ready off
  // the enable. The gate is open in reset, so that the port reads zero.
  logic queue_load;
  logic queue_clk;

  assign queue_load = head_valid | setpoint_valid | resp_valid | ~rst_n;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .scan_enable (scan_enable),
    .gated_clk   (queue_clk)
  );

  // The late fast_ready would fan out to every entry bit, so each entry takes
  // the pop from its own kept copy of the head flag.
  for (genvar i = 0; i < DEPTH; i++) begin : g_pop
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_copy[i] <= 1'b0;
      end else begin
        head_copy[i] <= (count_next[pop] != 4'd0);
      end
    end

    assign pop_entry[i] = head_copy[i] & fast_ready;

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data[i] <= '0;
      end else begin
        entry_data[i] <= entry_next[pop_entry[i]][i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      count      <= '0;
      free       <= 4'(DEPTH);
    end else begin
      head_valid <= (count_next[pop] != 4'd0);
      count      <= count_next[pop];
      free       <= 4'(DEPTH) - count_next[pop];
    end
  end

endmodule
