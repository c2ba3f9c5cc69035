// MBIST status crossing proof

module mud_status_crossing;

  // Fewest clk_core edges between two tck edges. The synchronizer model's
  // extra delay must stay below RATIO - 2, because a TAP reset drops the
  // request for one tck cycle only, and a core that answers later leaves an
  // acknowledge that the TAP takes as new.
  localparam int RATIO = 8;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // Give the word of a model state {result, phase}
  function automatic logic [10:0] status_word(input logic [3:0] state);
    logic [6:0] memory;
    memory = (state[3:2] == 2'd1) ? 7'd77 : (state[3:2] == 2'd2) ? 7'd50 : 7'd0;
    status_word = {memory, state[3:2] != 2'd0, state[1:0] == DONE, state[1:0] == BUSY, state[1:0] == PENDING};
  endfunction

  // Give what an MBIST_STATUS capture shows of a word
  function automatic logic [10:0] shown(input logic [10:0] word);
    shown = {word[2] ? word[10:4] : 7'd0, word[2] && word[3], word[2:0]};
  endfunction

  // Tell whether some model state gives the word
  function automatic logic legal(input logic [10:0] word, input logic masked);
    legal = 1'b0;
    for (int i = 0; i < 12; i++) begin
      if (word == (masked ? shown(status_word(4'(i))) : status_word(4'(i))))
        legal = 1'b1;
    end
  endfunction

  // Free choices of each global step
  wire        tck_next = $anyseq;
  wire        trst_n = $anyseq;
  wire        tms = $anyseq;
  wire        tdi = $anyseq;
  wire        mbist_acknowledge = $anyseq;
  wire        reset_choice = $anyseq;
  wire [1:0]  action = $anyseq;
  wire [1:0]  outcome = $anyseq;
  wire [10:0] path_pick = $anyseq;

  // Any one model state, for the freshness check
  wire [3:0] witness = $anyconst;

  always_comb begin
    assume (witness[3:2] != 2'd3);
  end

  // Start with the TAP in reset
  logic first = 1'b1;

  always_comb begin
    if (first)
      assume (!trst_n);
  end

  // Keep RATIO clk_core edges between two tck edges. The count starts full,
  // so that the first tck edge may come at any time.
  logic       clk_core = 1'b0;
  logic       tck = 1'b0;
  logic [3:0] gap = 4'(RATIO);

  always_comb begin
    if (!tck && tck_next)
      assume (gap >= 4'(RATIO));
  end

  // Toggle clk_core on every global step, and tck when chosen
  always @($global_clock) begin
    first <= 1'b0;
    clk_core <= !clk_core;
    tck <= tck_next;
    if (!tck && tck_next)
      gap <= 4'd0;
    else if (!clk_core && gap != 4'(RATIO))
      gap <= gap + 4'd1;
  end

  // Drive rst_core_n on clk_core
  logic rst_core_n = 1'b0;

  always @(posedge clk_core) begin
    rst_core_n <= reset_choice;
  end

  // Step the controller's status through its legal sequences
  logic [1:0] phase = IDLE;
  logic [1:0] result = 2'd0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      phase <= IDLE;
      result <= 2'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (action == 2'd1)
            phase <= PENDING;
        end
        PENDING: begin
          if (action == 2'd1)
            phase <= BUSY;
          else if (action == 2'd2)
            phase <= IDLE;
        end
        BUSY: begin
          if (action == 2'd1) begin
            phase <= DONE;
            result <= (outcome == 2'd3) ? 2'd0 : outcome;
          end else if (action == 2'd2) begin
            phase <= IDLE;
          end
        end
        default: begin
          if (action == 2'd1)
            phase <= PENDING;
        end
      endcase
    end
  end

  wire [10:0] live_word = status_word({result, phase});

  // Pass the unsynchronized bits, each one either new or as at the last tck edge
  logic [10:0] path_data;
  logic [10:0] path_old;
  logic [10:0] path_seen;

  always @(posedge tck) begin
    path_old <= path_data;
  end

  assign path_seen = (path_pick & path_old) | (~path_pick & path_data);

  // The proof script connects these to the TAP's own registers
  logic tap_reset_n;
`ifdef FORMAL_PREVIOUS
  logic [2:0] tap_levels;
`else
  logic [10:0] tap_copy;
`endif

`ifdef FORMAL_PREVIOUS
  // Connect the previous design, with a synchronizer for each level
  assign path_data = {3'd0, live_word[10:3]};

  mud_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (),
    .mbist_request     (),
    .mbist_select      (),
    .mbist_acknowledge (mbist_acknowledge),
    .status_pending    (live_word[0]),
    .status_busy       (live_word[1]),
    .status_done       (live_word[2]),
    .status_fail       (path_seen[0]),
    .status_fail_mem   (path_seen[7:1])
  );

  // Take the unsynchronized bits as a capture would
  logic [7:0] fail_taken;

  always @(posedge tck) begin
    fail_taken <= path_seen[7:0];
  end

  wire [10:0] copy = {fail_taken, tap_levels};
`else
  // Connect the polled word
  logic        status_request;
  logic        status_acknowledge;
  logic [10:0] status_word_q;

  assign path_data = status_word_q;

  mud_tap_status u_tap_status (
    .clk                (clk_core),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status             (live_word),
    .word               (status_word_q)
  );

  mud_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (),
    .mbist_request      (),
    .mbist_select       (),
    .mbist_acknowledge  (mbist_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status             (path_seen)
  );

  wire [10:0] copy = tap_copy;
`endif

  // Mark a tck edge at which the TAP's reset cleared its copy
  logic cleared = 1'b0;

  always @(posedge tck) begin
    cleared <= !tap_reset_n;
  end

  // Note whether the witness was held since the copy and its view last changed
  logic [10:0] copy_last = 11'd0;
  logic        copy_held = 1'b0;
  logic        view_held = 1'b0;
  logic        started = 1'b0;

  wire [10:0] view = shown(copy);
  wire        copy_changed = copy != copy_last;
  wire        view_changed = view != shown(copy_last);
  wire        copy_witness = copy == status_word(witness);
  wire        view_witness = view == shown(status_word(witness));

  always @($global_clock) begin
    copy_last <= copy;
    copy_held <= (copy_held && !copy_changed) || live_word == status_word(witness);
    view_held <= (view_held && !view_changed) || shown(live_word) == shown(status_word(witness));
    if (cleared)
      started <= 1'b1;
  end

  // Check every new copy and capture against the words held since the last
  always_comb begin
    if (started) begin
`ifndef FORMAL_PREVIOUS
      assert (legal(copy, 1'b0));
      if (copy_changed && !cleared && copy_witness)
        assert (copy_held);
`endif
      assert (legal(view, 1'b1));
      if (view_changed && !cleared && view_witness)
        assert (view_held);
    end
  end

`ifndef FORMAL_PREVIOUS
  // Note a TAP reset and a core reset while the core acknowledges a poll
  logic request_last = 1'b0;
  logic acknowledge_last = 1'b0;
  logic request_raised = 1'b0;
  logic acknowledge_raised = 1'b0;
  logic tap_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always @($global_clock) begin
    request_last <= status_request;
    acknowledge_last <= status_acknowledge;
    if (started && status_request && !request_last)
      request_raised <= 1'b1;
    if (request_raised && status_acknowledge && !acknowledge_last)
      acknowledge_raised <= 1'b1;
    if (acknowledge_raised && cleared && status_acknowledge)
      tap_reset_seen <= 1'b1;
    if (started && !rst_core_n && status_acknowledge)
      core_reset_seen <= 1'b1;
  end

  // Show that the checked cases occur
  always_comb begin
    if (started) begin
      cover (copy_changed && !cleared && copy[2] && copy[3]);
      cover (copy_changed && !cleared && tap_reset_seen);
      cover (copy_changed && !cleared && core_reset_seen);
      cover (!tck && tck_next && path_seen != path_data);
    end
  end
`endif

endmodule
