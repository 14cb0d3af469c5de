module pi_trk_command_port (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_rst_n,
  input  logic         sweep_done,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_packet,

  output logic         write_request,
  output logic [7:0]   write_command,
  output logic [127:0] write_data,
  input  logic         write_grant,

  output logic         submit,
  output logic [7:0]   submit_command,
  output logic [9:0]   submit_first,
  output logic [9:0]   submit_count,
  output logic [10:0]  submit_sectors,
  output logic [1:0]   submit_format
);

  // Bits above 115 are reserved and are not kept.
  localparam int KEPT = 116;
  localparam int DEPTH = 4;

  logic            accept;
  logic [KEPT-1:0] packet [DEPTH];
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic            head_valid;
  logic [KEPT-1:0] head;
  logic            head_config;
  logic            consume;
  logic [2:0]      used;
  logic [2:0]      used_grown;
  logic [2:0]      used_next;
  logic            swept;
  logic            swept_next;
  logic            ready_next;
  logic [1:0]      namespace_format [16];
  logic [1:0]      format;
  logic            namespace_type_3 [16];

  // Packet registers at the pins. The accumulator's context read holds a
  // command back in its cycle, and moves only the pointers. Four entries
  // keep cmd_ready high through a few such reads in a run of packets.
  assign accept = cmd_valid && cmd_ready;
  assign head = packet[read_pointer];
  assign head_valid = used != 3'd0;
  assign head_config = head[0];
  assign consume = head_valid && (head_config || write_grant);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int e = 0; e < DEPTH; e++) begin
        packet[e] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      used <= '0;
    end else begin
      if (accept) begin
        packet[write_pointer] <= cmd_packet[KEPT-1:0];
        write_pointer <= write_pointer + 2'd1;
      end
      if (consume) begin
        read_pointer <= read_pointer + 2'd1;
      end
      used <= used_next;
    end
  end

  // ready
  assign swept_next = !core_reset && (swept || sweep_done);
  // The context read reaches consume late, so it only picks between results
  // made without it.
  assign used_grown = used + {2'd0, accept};
  assign used_next = consume ? used_grown - 3'd1 : used_grown;
  assign ready_next = swept_next && (consume || used_grown != 3'(DEPTH));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      swept <= 1'b0;
    end else begin
      swept <= swept_next;
    end
  end

  pi_ready_reg u_cmd_ready (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (ready_next),
    .q       (cmd_ready)
  );

  // namespace table
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int n = 0; n < 16; n++) begin
        namespace_format[n] <= 2'b00;
        namespace_type_3[n] <= 1'b0;
      end
    end else if (head_valid && head_config) begin
      namespace_format[head[4:1]] <= {head[5], head[6]};
      namespace_type_3[head[4:1]] <= head[8:7] == 2'd3;
    end
  end

  // context write, with the type-3 bit in bit 105
  assign format = namespace_format[head[12:9]];
  assign write_request = head_valid && !head_config;
  assign write_command = head[8:1];
  assign write_data = {22'd0, namespace_type_3[head[12:9]], head[115:36], head[32:13], head[35], head[34], head[33], format};

  // The rest of the submission follows the context write by a cycle. Its
  // fields load every cycle, so that the accumulator's read reaches only the
  // valid bit.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      submit <= 1'b0;
      submit_command <= '0;
      submit_first <= '0;
      submit_count <= '0;
      submit_sectors <= '0;
      submit_format <= '0;
    end else begin
      submit <= write_grant;
      submit_command <= head[8:1];
      submit_first <= head[22:13];
      submit_count <= head[32:23];
      submit_sectors <= {1'b0, head[32:23]} + 11'd1;
      submit_format <= format;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      packet_overrun: assert (!(accept && used == 3'(DEPTH)));
    end
  end

endmodule
