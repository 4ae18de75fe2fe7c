`timescale 1ps / 1ps

module cfg_port_sweep #(
  parameter int CORE_PERIOD = 1000,
  parameter int CORE_OFFSET = 137
) (
  output logic done,
  output int   errors,
  output int   points,
  output int   ties,
  output int   near
);

  localparam longint CFG_PERIOD = 4000;
  localparam longint CFG_FIRST = 2000;
  localparam longint CORE_STEP = CORE_PERIOD;
  localparam longint CORE_FIRST = CORE_OFFSET;
  // bound of both crossings, and of core_rst_n to its synchronizer, in the functional constraints
  localparam longint SETTLE = 1000;
  localparam logic [5:0] ADDR_CTRL = 6'd1;
  localparam logic [5:0] ADDR_MODE = 6'd4;
  localparam logic [31:0] MODE_VALUE = 32'h31;
  localparam int ACK_WAIT = 100;
  localparam int DELAY_FIRST = -2050;
  localparam int DELAY_STEP = 100;
  localparam int DELAY_COUNT = 161;
  localparam int PULSES [9] = '{300, 1000, 2000, 3000, 4000, 6000, 7000, 8000, 16000};

  typedef enum int {WAITS, REPEATED, ANSWERED, ANSWERED_REPEATED, ANSWERED_REPLACED, ANSWERED_CHANGING} outcome_t;

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst;
  logic core_rst;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;

  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  bit table_out;
  string name;

  initial begin
    table_out = $test$plusargs("table");
    name = $sformatf("core %0d ps +%0d", CORE_PERIOD, CORE_OFFSET);
  end

  // clocks, rising edges at CFG_FIRST + m * CFG_PERIOD and CORE_OFFSET + n * CORE_PERIOD
  initial begin
    #(CFG_FIRST);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  initial begin
    #(CORE_OFFSET);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  tnr_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .scan_mode(1'b0),
    .rst      (core_rst)
  );

  tnr_reset_sync u_cfg_rst (
    .clk      (cfg_clk),
    .rst_n_pin(cfg_rst_n),
    .scan_mode(1'b0),
    .rst      (cfg_rst)
  );

  tnr_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst     (cfg_rst),
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (1'b0),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_irq     (cfg_irq),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .irq         (1'b0)
  );

  // register file of the core, reset winning over an access as in tnr_regs
  logic [7:0] mode_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mode_q <= '0;
    end else if (access_valid && access_write && access_addr == ADDR_MODE) begin
      mode_q <= access_wdata[7:0];
    end
  end

  assign access_rdata = (access_addr == ADDR_MODE) ? {24'd0, mode_q} : 32'd0;

  int performed = 0;
  int starts = 0;
  int acks = 0;
  longint ack_time = 0;
  longint rdata_change = 0;

  always @(posedge core_clk) begin
    if (access_valid && !core_rst) begin
      performed++;
      if (access_write && access_addr == ADDR_CTRL && access_wdata[0]) begin
        starts++;
      end
    end
  end

  always @(posedge cfg_ack) begin
    acks++;
    ack_time = $time;
  end

  // read data held in the core, looked at just after each core_clk edge
  logic [31:0] rdata_seen = '0;

  always @(posedge core_clk) begin
    #1;
    if (u_cfg_port.core_rdata_q !== rdata_seen) begin
      rdata_seen = u_cfg_port.core_rdata_q;
      rdata_change = $time - 1;
    end
  end

  // clock edge arithmetic
  function automatic longint core_edge_after(longint t);
    if (t < CORE_FIRST) begin
      return CORE_FIRST;
    end
    return CORE_FIRST + ((t - CORE_FIRST) / CORE_STEP + 1) * CORE_STEP;
  endfunction

  function automatic longint cfg_edge_after(longint t);
    if (t < CFG_FIRST) begin
      return CFG_FIRST;
    end
    return CFG_FIRST + ((t - CFG_FIRST) / CFG_PERIOD + 1) * CFG_PERIOD;
  endfunction

  function automatic bit on_cfg_edge(longint t);
    return t >= CFG_FIRST && (t - CFG_FIRST) % CFG_PERIOD == 0;
  endfunction

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      WAITS: return "waits";
      REPEATED: return "repeated";
      ANSWERED: return "answered";
      ANSWERED_REPEATED: return "answered-repeated";
      ANSWERED_REPLACED: return "answered-replaced";
      default: return "answered-changing";
    endcase
  endfunction

  // The core takes the reset at restore_edge and the release at release_edge. After the release it samples the
  // launch at the third core_clk edge and performs a waiting access at the fifth.
  task automatic predict(longint access_edge, longint first_capture, longint restore_edge, longint release_edge,
                         output outcome_t outcome, output longint want_ack, output bit tie, output bit close);
    longint answer_edge;
    longint sample_edge;
    longint repeat_edge;
    answer_edge = first_capture + 2 * CFG_PERIOD;
    sample_edge = release_edge + 2 * CORE_STEP;
    repeat_edge = sample_edge + 2 * CORE_STEP;
    if (restore_edge <= access_edge) begin
      outcome = WAITS;
    end else if (restore_edge <= first_capture) begin
      outcome = REPEATED;
    end else if (sample_edge > answer_edge) begin
      outcome = ANSWERED;
    end else if (repeat_edge > answer_edge) begin
      outcome = ANSWERED_REPEATED;
    end else if (repeat_edge > answer_edge - CFG_PERIOD) begin
      outcome = ANSWERED_CHANGING;
    end else begin
      outcome = ANSWERED_REPLACED;
    end
    tie = 1'b0;
    close = 1'b0;
    if (outcome == WAITS || outcome == REPEATED) begin
      want_ack = cfg_edge_after(repeat_edge) + 2 * CFG_PERIOD;
      tie = on_cfg_edge(repeat_edge);
      close = cfg_edge_after(repeat_edge) - repeat_edge < SETTLE;
    end else begin
      want_ack = answer_edge;
      tie = sample_edge == answer_edge || repeat_edge == answer_edge || repeat_edge == answer_edge - CFG_PERIOD;
      close = (sample_edge >= answer_edge && sample_edge - answer_edge < SETTLE)
              || (repeat_edge < answer_edge && answer_edge - repeat_edge < SETTLE);
    end
    if (outcome != WAITS) begin
      tie |= restore_edge == first_capture;
      close |= restore_edge <= first_capture && first_capture - restore_edge < SETTLE;
    end
  endtask

  function automatic string kind_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic fail(string what);
    errors++;
    $display("cfg_port: %s: %s", name, what);
  endtask

  task automatic wait_ack(logic level, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < ACK_WAIT && !seen; cycle++) begin
      @(posedge cfg_clk);
      #1;
      seen = (cfg_ack == level);
    end
  endtask

  task automatic clean_write(logic [5:0] addr, logic [31:0] wdata);
    bit seen;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = {addr, 2'b00};
    cfg_wdata = wdata;
    wait_ack(1'b1, seen);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    wait_ack(1'b0, seen);
    if (!seen) begin
      fail("no acknowledge to the write ahead of a point");
    end
  endtask

  // one sweep point: an access, and core_rst_n low for pulse ps from delay ps after the core's access edge
  task automatic run_point(bit write, int delay, int pulse, output outcome_t outcome);
    longint launch_edge;
    longint access_edge;
    longint first_capture;
    longint reset_at;
    longint restore_edge;
    longint release_at;
    longint release_edge;
    longint want_ack;
    longint other_ack;
    outcome_t other;
    bit other_tie;
    bit other_close;
    bit close;
    int want_performed;
    logic [31:0] want_data;
    bit want_changing;
    bit tie;
    bit seen;
    bit changing;
    logic [31:0] data;
    string point;

    if (!write) begin
      clean_write(ADDR_MODE, MODE_VALUE);
    end
    repeat (4) @(posedge cfg_clk);
    performed = 0;
    starts = 0;
    acks = 0;

    @(negedge cfg_clk);
    launch_edge = cfg_edge_after($time) + CFG_PERIOD;
    access_edge = core_edge_after(launch_edge) + 2 * CORE_STEP;
    first_capture = cfg_edge_after(access_edge);
    reset_at = access_edge + delay;
    release_at = reset_at + pulse;
    restore_edge = core_edge_after(reset_at);
    release_edge = core_edge_after(release_at);

    // the rule, and whether a crossing within SETTLE of its sampling edge could change it in silicon
    predict(access_edge, first_capture, restore_edge, release_edge, outcome, want_ack, tie, close);
    if (restore_edge - reset_at < SETTLE) begin
      predict(access_edge, first_capture, restore_edge + CORE_STEP, release_edge, other, other_ack, other_tie,
              other_close);
      close |= other != outcome || other_ack != want_ack;
    end
    if (release_edge - release_at < SETTLE) begin
      predict(access_edge, first_capture, restore_edge, release_edge + CORE_STEP, other, other_ack, other_tie,
              other_close);
      close |= other != outcome || other_ack != want_ack;
    end
    want_performed = (outcome == WAITS || outcome == ANSWERED) ? 1 : 2;
    want_data = (write || !(outcome == ANSWERED || outcome == ANSWERED_REPEATED)) ? 32'd0 : MODE_VALUE;
    want_changing = !write && outcome == ANSWERED_CHANGING;

    // the access and the reset pulse
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = {write ? ADDR_CTRL : ADDR_MODE, 2'b00};
    cfg_wdata = write ? 32'd1 : 32'd0;
    fork
      begin
        #(reset_at - $time);
        core_rst_n = 1'b0;
        #(pulse);
        core_rst_n = 1'b1;
      end
    join_none

    wait_ack(1'b1, seen);
    data = cfg_rdata;
    changing = !write && rdata_change > ack_time - CFG_PERIOD && rdata_change <= ack_time;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    if (write) begin
      point = $sformatf("CTRL.START write, reset %0d ps after the access edge for %0d ps", delay, pulse);
    end else begin
      point = $sformatf("MODE read, reset %0d ps after the access edge for %0d ps", delay, pulse);
    end
    if (!seen) begin
      fail($sformatf("%s: no acknowledge", point));
    end else begin
      wait_ack(1'b0, seen);
      if (!seen) begin
        fail($sformatf("%s: acknowledge stays high", point));
      end
    end
    wait (core_rst_n);
    repeat (24) @(posedge cfg_clk);
    #1;

    points++;
    if (table_out) begin
      $display("point %0d %0d %s %0d %0d %0d %0d %s %08h %0d %0d %0d%s", CORE_PERIOD, CORE_OFFSET,
               kind_name(write), pulse, delay, first_capture - access_edge, restore_edge - first_capture,
               outcome_name(outcome), data, performed, ack_time - first_capture, changing,
               tie ? " tie" : close ? " near" : "");
    end
    if (acks != 1) begin
      fail($sformatf("%s: %0d acknowledges", point, acks));
    end
    if (!u_cfg_port.core_idle_sync || u_cfg_port.launch_q || !u_cfg_port.core_idle_q) begin
      fail($sformatf("%s: the port is not idle after the access", point));
    end
    if (close) begin
      near++;
    end
    if (tie) begin
      ties++;
    end else begin
      if (data !== want_data) begin
        fail($sformatf("%s: data %08h, expected %08h (%s)", point, data, want_data, outcome_name(outcome)));
      end
      if (performed != want_performed) begin
        fail($sformatf("%s: performed %0d times, expected %0d (%s)", point, performed, want_performed,
                       outcome_name(outcome)));
      end
      if (starts != (write ? performed : 0)) begin
        fail($sformatf("%s: %0d starts for %0d accesses", point, starts, performed));
      end
      if (ack_time != want_ack) begin
        fail($sformatf("%s: cfg_ack at %0d ps, expected %0d ps (%s)", point, ack_time, want_ack,
                       outcome_name(outcome)));
      end
      if (changing != want_changing) begin
        fail($sformatf("%s: read data %s in the cycle before it is loaded (%s)", point,
                       changing ? "changes" : "does not change", outcome_name(outcome)));
      end
    end
  endtask

  // outcomes of one pulse length as runs of delay
  task automatic report(bit write, int pulse, outcome_t outcomes [DELAY_COUNT]);
    string line;
    int first;
    line = $sformatf("sweep %s, %s, pulse %0d ps:", name, kind_name(write), pulse);
    first = 0;
    for (int index = 1; index <= DELAY_COUNT; index++) begin
      if (index == DELAY_COUNT || outcomes[index] != outcomes[first]) begin
        line = {line, $sformatf(" %0d..%0d %s", DELAY_FIRST + first * DELAY_STEP,
                                DELAY_FIRST + (index - 1) * DELAY_STEP, outcome_name(outcomes[first]))};
        first = index;
      end
    end
    $display("%s", line);
  endtask

  initial begin
    outcome_t outcomes [DELAY_COUNT];
    done = 1'b0;
    errors = 0;
    points = 0;
    ties = 0;
    near = 0;

    repeat (3) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    for (int kind = 0; kind < 2 && errors < 10; kind++) begin
      foreach (PULSES[p]) begin
        for (int step = 0; step < DELAY_COUNT && errors < 10; step++) begin
          run_point(kind == 1, DELAY_FIRST + step * DELAY_STEP, PULSES[p], outcomes[step]);
        end
        if (errors < 10) begin
          report(kind == 1, PULSES[p], outcomes);
        end
      end
    end
    done = 1'b1;
  end

endmodule

module cfg_port_tb;

  localparam int SWEEPS = 5;
  localparam int PERIODS [SWEEPS] = '{1000, 1000, 1000, 1000, 909};
  localparam int OFFSETS [SWEEPS] = '{137, 387, 637, 887, 137};

  logic [SWEEPS-1:0] done;
  int errors [SWEEPS];
  int points [SWEEPS];
  int ties [SWEEPS];
  int near [SWEEPS];

  for (genvar s = 0; s < SWEEPS; s++) begin : g_sweep
    cfg_port_sweep #(
      .CORE_PERIOD(PERIODS[s]),
      .CORE_OFFSET(OFFSETS[s])
    ) u_sweep (
      .done  (done[s]),
      .errors(errors[s]),
      .points(points[s]),
      .ties  (ties[s]),
      .near  (near[s])
    );
  end

  initial begin
    int error_total;
    int point_total;
    int tie_total;
    int near_total;
    fork
      begin
        #5ms;
        $display("cfg_port: watchdog expired");
        $display("TEST FAIL");
        $finish;
      end
    join_none
    #1;
    wait (&done);
    error_total = 0;
    point_total = 0;
    tie_total = 0;
    near_total = 0;
    for (int s = 0; s < SWEEPS; s++) begin
      error_total += errors[s];
      point_total += points[s];
      tie_total += ties[s];
      near_total += near[s];
    end
    $display("%0d points, %0d with a crossing within 1 ns of a deciding edge, %0d on a tie and not checked, %0d errors",
             point_total, near_total, tie_total, error_total);
    if (error_total == 0 && point_total == SWEEPS * 2 * 9 * 161) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
