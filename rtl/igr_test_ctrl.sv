// Clock gates and scan phase control

module igr_test_ctrl (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [8:0] gclk,
  output logic       scan_phase
);

  localparam int GATES = 9;
  localparam int PHASES = 4;
  localparam logic [2:0] IDLE_SLOT = 3'd4;

  logic [2:0]       slot;
  logic [2:0]       slot_next;
  logic [2:0]       slot_func;
  logic [2:0]       slot_func_next;
  logic [1:0]       capture_pulses;
  logic [GATES-1:0] enable;
  logic [GATES-1:0] enable_next;

  // Step through the five slots in test mode; func parks the count on the idle slot
  always_comb begin
    if (!test_mode) begin
      slot_next = IDLE_SLOT;
    end else if (slot >= IDLE_SLOT) begin
      slot_next = 3'd0;
    end else begin
      slot_next = slot + 3'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  // The slot count has two copies with one value, like the phase marker below. The enable
  // flops stand at their gates, up to 400 um away, early in the tree so that their gates'
  // enable setup holds; the count that they decode stands with them, early. The phase
  // marker's func flop stands late, with the registers, and takes its own copy of the count:
  // from the early copy, its hold would want about 190 ps of delay at SS. Both copies
  // leave any state for the idle slot after one edge with test_mode low, and then step
  // together.
  always_comb begin
    if (!test_mode) begin
      slot_func_next = IDLE_SLOT;
    end else if (slot_func >= IDLE_SLOT) begin
      slot_func_next = 3'd0;
    end else begin
      slot_func_next = slot_func + 3'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slot_func <= slot_func_next;
  end

  // Arm two capture pulses while shifting
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      capture_pulses <= 2'd0;
    end else if (scan_en) begin
      capture_pulses <= 2'd2;
    end else if (capture_pulses != 2'd0) begin
      capture_pulses <= capture_pulses - 2'd1;
    end
  end

  // Decide each gate's enable one cycle ahead of the edge it passes
  always_comb begin
    for (int n = 0; n < GATES; n++) begin
      if (!test_mode) begin
        enable_next[n] = 1'b1;
      end else if (scan_en) begin
        enable_next[n] = slot_next == 3'(n % PHASES);
      end else begin
        enable_next[n] = capture_pulses != 2'd0;
      end
    end
  end

  // Drive every gate enable straight from a flop, and the phase marker from a flop through one select.
  // The tester inputs are sampled only here, so a scan_en change in the idle slot takes effect at the next slot 0.
  //
  // The marker has two flops with one value. In shift the core clock reaches only this
  // controller's flops, most of them the enable flops, which stand early in the tree so that
  // their gates' enable setup holds; in func and capture it reaches every register. The flop
  // that drives the pin in shift stands with the enable flops, the other with the registers,
  // so that the pin's flop is near the clock's mean arrival in every mode. scan_en picks it. Both
  // flops always hold the same value, so the select never changes the pin's value; scan_en
  // changes only in the idle slot 4, in which both hold 0.
  logic phase_shift;
  logic phase_func;

  (* keep *)
  always_ff @(posedge clk) begin
    phase_shift <= test_mode && slot_next == 3'd0;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    phase_func <= test_mode && slot_func_next == 3'd0;
  end

  assign scan_phase = scan_en ? phase_shift : phase_func;

  // The select rests on the two flops' equality, which a simulation checks here from the
  // second edge on (synthesis leaves assertions out)
  logic phase_checked = 1'b0;
  always_ff @(posedge clk) begin
    phase_checked <= 1'b1;
    if (phase_checked) begin
      assert (phase_shift === phase_func)
        else $error("the phase marker's two flops differ");
      assert (slot === slot_func)
        else $error("the slot count's two copies differ");
    end
  end

  for (genvar n = 0; n < GATES; n++) begin : gen_gate
    // Keep one enable flop per gate. Gates n and n + 4, and gate 8 with 0 and 4, have the same
    // enable, but the gates sit far apart along the row.
    (* keep *)
    always_ff @(posedge clk) begin
      enable[n] <= enable_next[n];
    end

    igr_clock_gate u_gate (
      .clk     (clk),
      .en      (enable[n]),
      .test_en (1'b0),
      .gclk    (gclk[n])
    );
  end

endmodule
