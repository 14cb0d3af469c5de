module pi_acc_queue #(
  parameter int WIDTH = 103,
  parameter int EARLY = 37,
  parameter int KEY   = 10
) (
  input  logic             core_clk,
  input  logic             core_reset,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_held,
  output logic [EARLY-1:0] held_early,
  output logic [EARLY-1:0] arriving_early,
  output logic [KEY-1:0]   held_key,
  input  logic             take
);

  // A lane update that is not taken as it arrives waits in the hold
  // register, and the scheduler takes it in the next cycle at the latest.
  // The next update arrives two cycles after it at the earliest, so nothing
  // is ever stored behind it.
  logic             head_valid;
  logic             head_valid_early;
  logic             head_valid_decide;
  logic [WIDTH-1:0] head;
  logic [KEY-1:0]   head_key;

  // The scheduler decides and adds byte counts from the low EARLY bits,
  // whose output select has a register of its own. It also gets both
  // candidates of those bits and a third copy of the select, to decide on
  // each before picking. The low KEY bits of the head have a copy of their
  // own for those decisions.
  assign out_valid = head_valid || in_valid;
  assign out_data[WIDTH-1:EARLY] = head_valid ? head[WIDTH-1:EARLY] : in_data[WIDTH-1:EARLY];
  assign out_data[EARLY-1:0] = head_valid_early ? head[EARLY-1:0] : in_data[EARLY-1:0];
  assign out_held = head_valid_decide;
  assign held_early = head[EARLY-1:0];
  assign held_key = head_key;
  assign arriving_early = in_data[EARLY-1:0];

  always_ff @(posedge core_clk) begin
    if (!head_valid) begin
      head <= in_data;
      head_key <= in_data[KEY-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      head_valid_early <= 1'b0;
      head_valid_decide <= 1'b0;
    end else begin
      head_valid <= out_valid && !take;
      head_valid_early <= out_valid && !take;
      head_valid_decide <= out_valid && !take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      hold_overflow: assert (!(in_valid && head_valid));
      take_empty: assert (!(take && !out_valid));
    end
  end

endmodule
