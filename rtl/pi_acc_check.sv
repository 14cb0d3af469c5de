module pi_acc_check
  import pi_acc_pkg::*;
(
  input  logic           pi,
  input  logic           entry,
  input  logic           guard_64,
  input  logic [47:0]    reference_tag,
  input  logic [9:0]     reference_offset,
  input  logic [15:0]    application_tag,
  input  context_t [1:0] contexts,
  input  logic [1:0]     type_3,
  output logic           reference_error,
  output logic           application_error,
  output logic           guard_check,
  output logic           escaped
);

  logic [1:0] low_match;
  logic [1:0] carry;
  logic [1:0] same_high;
  logic [1:0] next_high;
  logic [1:0] reference_differs;
  logic [1:0] application_differs;
  logic       application_all_ones;
  logic       reference_all_ones;

  // The expected tag of sector n is the initial tag plus n, with n the slot
  // less the first slot. Its low ten bits match when the tag less the slot,
  // formed by the PI unpacker, equals the initial tag less the first slot,
  // held in the context. The sum carried into bit 10 exactly when those low
  // bits are below the initial tag's, and the high bits are then compared
  // as stored or plus one. No adder is left here, because this check feeds
  // a merged write.
  // both contexts side by side, the entry picks at the end
  for (genvar e = 0; e < 2; e++) begin : g_context
    assign low_match[e] = reference_offset == contexts[e].reference_base;
    assign carry[e] = reference_tag[9:5] < contexts[e].initial_reference[9:5]
                      || (reference_tag[9:5] == contexts[e].initial_reference[9:5]
                          && reference_tag[4:0] < contexts[e].initial_reference[4:0]);
    assign same_high[e] = reference_tag[31:10] == contexts[e].initial_reference[31:10]
                          && (!guard_64 || reference_tag[47:32] == contexts[e].initial_reference[47:32]);
    assign next_high[e] = reference_tag[31:10] == contexts[e].initial_high_next[21:0]
                          && (!guard_64 || reference_tag[47:32] == contexts[e].initial_high_next[37:22]);
    assign reference_differs[e] = contexts[e].reference_check
                                  && !(low_match[e] && (carry[e] ? next_high[e] : same_high[e]));
    assign application_differs[e] = contexts[e].application_check
                                    && ((application_tag ^ contexts[e].application_tag) & contexts[e].application_mask) != '0;
  end

  assign reference_error = pi && reference_differs[entry];
  assign application_error = pi && application_differs[entry];
  assign guard_check = pi && contexts[entry].guard_check;

  // Escape values of the PI's own tags. The 8-byte format leaves the upper
  // reference bits at zero, so only the low 32 count there. The escape is
  // registered beside the checks and clears them where they are written,
  // because the checks' own registers lie too far from these compares.
  assign application_all_ones = &application_tag;
  assign reference_all_ones = &reference_tag[31:0] && (!guard_64 || &reference_tag[47:32]);
  assign escaped = pi && application_all_ones && (!type_3[entry] || reference_all_ones);

endmodule
