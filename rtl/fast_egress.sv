module fast_egress (
  input  logic        clk,
  input  logic        rst_n,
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

  logic       pop;
  logic       push_setpoint;
  logic       push_response;
  logic [3:0] kept;
  logic [3:0] setpoint_slot;
  logic [3:0] response_slot;
  logic [3:0] count_next;

  assign fast_valid = head_valid;
  assign fast_data  = entry_data[0];

  assign setpoint_space = free;

  // a response needs two free entries, so a setpoint can never find the queue full
  assign resp_ready = (count < 4'd7);

  assign pop           = head_valid & fast_ready;
  assign kept          = count - {3'b000, pop};
  assign push_setpoint = setpoint_valid & (kept < 4'(DEPTH));
  assign setpoint_slot = kept;
  assign response_slot = kept + {3'b000, push_setpoint};
  assign push_response = resp_valid & resp_ready;
  assign count_next    = response_slot + {3'b000, push_response};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data  <= '0;
      head_valid  <= 1'b0;
      count       <= '0;
      free        <= 4'(DEPTH);
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_setpoint && setpoint_slot == 4'(i)) begin
          entry_data[i] <= setpoint_word;
        end else if (push_response && response_slot == 4'(i)) begin
          entry_data[i] <= resp_word;
        end else if (pop && i < DEPTH - 1) begin
          entry_data[i] <= entry_data[(i + 1) % DEPTH];
        end
      end
      head_valid <= (count_next != 4'd0);
      count      <= count_next;
      free       <= 4'(DEPTH) - count_next;
    end
  end

endmodule
