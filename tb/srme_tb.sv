// Model engine top-level testbench

`timescale 1ns / 1ps

module srme_tb;

  // Vector file sizes
  localparam int GridWords = 6144;
  localparam int ScriptMax = 8192;
  localparam int StepMax = 131072;

  // Register map
  localparam logic [15:0] AddrControl = 16'h0000;
  localparam logic [15:0] AddrStatus = 16'h0001;
  localparam logic [15:0] AddrStepCount = 16'h0002;
  localparam logic [15:0] AddrReserved = 16'h0008;
  localparam logic [31:0] StatusHalted = 32'd1;
  localparam logic [31:0] StatusError = 32'd2;
  localparam logic [31:0] StatusResetSeen = 32'd4;

  // Clocks, resets and test pins
  logic clk;
  logic host_clk;
  logic rst_n;
  logic host_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Drive input
  logic in_valid;
  logic [5:0] in_gate;
  logic [15:0] in_vdc;
  logic [15:0] in_angle;

  // Model output
  wire out_valid;
  wire [15:0] out_current_a;
  wire [15:0] out_current_b;
  wire [15:0] out_current_c;
  wire [15:0] out_torque;
  wire [15:0] out_flux_a;
  wire [15:0] out_flux_b;
  wire [15:0] out_flux_c;

  // Register port
  logic host_req;
  logic host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  wire host_ack;
  wire [31:0] host_rdata;

  srme dut (
    .clk           (clk),
    .host_clk      (host_clk),
    .rst_n         (rst_n),
    .host_rst_n    (host_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_gate       (in_gate),
    .in_vdc        (in_vdc),
    .in_angle      (in_angle),
    .out_valid     (out_valid),
    .out_current_a (out_current_a),
    .out_current_b (out_current_b),
    .out_current_c (out_current_c),
    .out_torque    (out_torque),
    .out_flux_a    (out_flux_a),
    .out_flux_b    (out_flux_b),
    .out_flux_c    (out_flux_c),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

  wire [111:0] outputs = {out_current_a, out_current_b, out_current_c, out_torque,
                          out_flux_a, out_flux_b, out_flux_c};

  // Run settings
  real period_ns;
  real host_period_ns;
  string test_name;
  string case_root;
  string small_case;
  real watchdog_ns;
  bit failed = 1'b0;

  // Stop the run with a reason
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    end
    $finish;
  endfunction

  // Generate clocks
  initial begin
    clk = 1'b0;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the host clock off the model clock's edges
  initial begin
    host_clk = 1'b0;
    host_period_ns = 20.0;
    #3.31;
    forever #(host_period_ns / 2.0) host_clk = ~host_clk;
  end

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Watch the whole run
  initial begin
    watchdog_ns = 10.0e6;
    #1;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // Output monitor

  typedef enum int {
    BeatsNone,
    BeatsFree,
    BeatsZero,
    BeatsCompare,
    BeatsRamp
  } beat_mode_t;

  beat_mode_t beat_mode = BeatsNone;
  bit monitor_on = 1'b0;
  int reset_grace = 0;
  logic [111:0] held = '0;
  longint beats_since_reset = 0;
  longint last_beat_cycle = 0;
  bit beat_in_run = 1'b0;

  // Current segment
  int seg_base;
  int seg_length;
  int seg_beats;
  longint seg_first_cycle;
  longint seg_last_cycle;
  real seg_first_ns;
  real seg_last_ns;

  // Flux ramp below the grid, where every current is 0
  logic signed [23:0] ramp_flux [3];
  logic signed [23:0] ramp_rise [3];

  // Stimulus pulse scheduled by a beat
  int pulse_state = 0;
  int pulse_delay = 0;
  logic [37:0] pulse_value;

  // Late drive: each input in s6, then a decoy in s7 that the next input overwrites before use
  bit late_drive = 1'b0;
  bit pulse_decoy = 1'b0;
  logic [37:0] decoy_value;

  // Vectors
  logic [32:0] grid_mem [GridWords];
  logic [64:0] script_mem [ScriptMax];
  logic [40:0] stim_mem [StepMax];
  logic [136:0] expect_mem [StepMax];

  function automatic logic [111:0] expected_outputs(logic [136:0] line);
    return {line[135:72], line[71:56], line[47:32], line[23:8]};
  endfunction

  function automatic string describe_outputs(logic [111:0] value);
    return $sformatf("current %04h %04h %04h torque %04h flux %04h %04h %04h",
                     value[111:96], value[95:80], value[79:64], value[63:48],
                     value[47:32], value[31:16], value[15:0]);
  endfunction

  task automatic check_beat();
    logic [111:0] expected;
    int line;
    if (out_valid !== 1'b0) begin
      if (out_valid !== 1'b1) fail("out_valid is unknown");
      beats_since_reset++;
      if (beat_mode == BeatsNone) fail("out_valid while the engine is halted");
      if (beat_in_run && clk_cycle - last_beat_cycle != 8)
        fail($sformatf("out_valid after %0d cycles instead of 8 (beat %0d of the run)",
                       clk_cycle - last_beat_cycle, seg_beats));
      if (!beat_in_run) seg_first_cycle = clk_cycle;
      if (!beat_in_run) seg_first_ns = $realtime;
      beat_in_run = 1'b1;
      last_beat_cycle = clk_cycle;
      seg_last_cycle = clk_cycle;
      seg_last_ns = $realtime;
      if (beat_mode == BeatsZero && outputs !== '0)
        fail($sformatf("beat %0d: %s, expected all zero", seg_beats, describe_outputs(outputs)));
      if (beat_mode == BeatsRamp) begin
        for (int phase = 0; phase < 3; phase++) ramp_flux[phase] += ramp_rise[phase];
        expected = {64'h0, ramp_flux[0][23:8], ramp_flux[1][23:8], ramp_flux[2][23:8]};
        if (outputs !== expected)
          fail($sformatf("flux ramp beat %0d: %s, expected %s", seg_beats, describe_outputs(outputs),
                         describe_outputs(expected)));
      end
      if (beat_mode == BeatsCompare) begin
        line = seg_beats < seg_length ? seg_beats : seg_length - 1;
        expected = expected_outputs(expect_mem[seg_base + line]);
        if (outputs !== expected)
          fail($sformatf("step %0d (beat %0d of segment at line %0d): %s, expected %s",
                         seg_base + line, seg_beats, seg_base, describe_outputs(outputs),
                         describe_outputs(expected)));
        if (seg_beats + 2 < seg_length) begin
          pulse_value = stim_mem[seg_base + seg_beats + 2][37:0];
          pulse_delay = late_drive ? 5 : 0;
          pulse_decoy = late_drive && seg_beats + 3 < seg_length;
          decoy_value = 38'({$urandom, $urandom});
          pulse_state = 1;
        end
      end
      seg_beats++;
      held = outputs;
    end else if (outputs !== held) begin
      fail($sformatf("outputs changed without out_valid: %s, held %s", describe_outputs(outputs),
                     describe_outputs(held)));
    end
  endtask

  // Drive scheduled pulses and check every cycle
  always @(negedge clk) begin
    if (pulse_state == 1 && pulse_delay > 0) begin
      pulse_delay--;
    end else if (pulse_state == 1) begin
      {in_gate, in_vdc, in_angle} = pulse_value;
      in_valid = 1'b1;
      pulse_state = pulse_decoy ? 3 : 2;
    end else if (pulse_state == 3) begin
      {in_gate, in_vdc, in_angle} = decoy_value;
      pulse_state = 2;
    end else if (pulse_state == 2) begin
      in_valid = 1'b0;
      pulse_state = 0;
    end
    if (reset_grace > 0) reset_grace--;
    else if (monitor_on && !failed) check_beat();
  end

  // Expect the model's reset state once rst_n falls
  always @(negedge rst_n) begin
    model_reset();
    if (host_req === 1'b1) transfer_hit = 1'b1;
    reset_grace = 2;
    held = '0;
    beat_mode = BeatsNone;
    beat_in_run = 1'b0;
    beats_since_reset = 0;
    pulse_state = 0;
    pulse_delay = 0;
    in_valid = 1'b0;
  end

  // Register port

  bit host_monitor_on = 1'b0;
  int host_grace = 0;
  logic host_ack_prev = 1'b0;
  bit host_cut = 1'b0;
  int ack_limit;
  real host_edge_ns;
  int transfer_count;
  real request_ns;
  real ack_seen_ns;
  real ack_low_ns;

  // Check the four-phase handshake just after each host clock edge
  always @(posedge host_clk) begin
    #1.0;
    if (host_grace > 0) host_grace--;
    else if (host_monitor_on && !failed) begin
      if (host_ack === 1'bx) fail("host_ack is unknown");
      if (!host_rst_n && host_ack) fail("host_ack high while host_rst_n is asserted");
      if (host_rst_n && host_ack && !host_ack_prev && !host_req) fail("host_ack rose without a request");
      if (host_rst_n && !host_ack && host_ack_prev && host_req) fail("host_ack fell while host_req was high");
    end
    host_ack_prev = host_ack;
  end

  always @(negedge host_rst_n) begin
    host_grace = 1;
    host_cut = 1'b1;
  end

  // Register model

  // The model predicts every read at its acknowledge. A value that a reset or a cut write leaves open
  // is marked unknown and taken from the next read of it.
  logic [31:0] model_phase [3][6];
  bit model_phase_known [3][6];
  logic [31:0] model_bank [logic [15:0]];
  bit model_running;
  bit model_running_known = 1'b0;
  bit model_error;
  bit model_error_known = 1'b0;
  bit model_reset_seen;
  bit model_reset_seen_known = 1'b0;
  bit transfer_hit = 1'b0;
  longint request_beats;
  int reads_checked = 0;
  int reads_learned = 0;
  int reads_skipped = 0;

  function automatic bit is_phase_register(logic [15:0] address);
    return address >= 16'h0010 && address <= 16'h0025 && address[2:0] <= 3'd5;
  endfunction

  function automatic bit is_bank_word(logic [15:0] address);
    return address >= 16'h2000 && address <= 16'h37FF;
  endfunction

  function automatic bit is_current(logic [15:0] address);
    return is_phase_register(address) && address[2:0] == 3'd5;
  endfunction

  function automatic void model_reset();
    model_running = 1'b0;
    model_running_known = 1'b1;
    model_error = 1'b0;
    model_error_known = 1'b1;
    model_reset_seen = 1'b1;
    model_reset_seen_known = 1'b1;
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 6; index++) begin
        model_phase[phase][index] = '0;
        model_phase_known[phase][index] = 1'b1;
      end
  endfunction

  // Forget whatever a write that may or may not have taken effect could have changed
  function automatic void model_forget(bit write, logic [15:0] address);
    if (is_phase_register(address) || is_bank_word(address)) begin
      if (!model_running_known || model_running) model_error_known = 1'b0;
      if (!write) return;
      if (is_bank_word(address)) model_bank.delete(address);
      else model_phase_known[phase_offset(address) / 8][phase_offset(address) % 8] = 1'b0;
    end else if (write && address == AddrControl) begin
      model_error_known = 1'b0;
      model_running_known = 1'b0;
      model_forget_flux();
    end else if (write && address == AddrStatus) begin
      model_error_known = 1'b0;
      model_reset_seen_known = 1'b0;
    end
  endfunction

  // Flux and current change on every step
  function automatic void model_forget_flux();
    for (int phase = 0; phase < 3; phase++) begin
      model_phase_known[phase][4] = 1'b0;
      model_phase_known[phase][5] = 1'b0;
    end
  endfunction

  // Compare a read with the model, or learn the value where the model has none
  function automatic void model_compare(logic [15:0] address, logic [31:0] data, bit known,
                                        logic [31:0] value, string what);
    if (!known) begin
      reads_learned++;
    end else begin
      reads_checked++;
      if (data !== value)
        fail($sformatf("port model: read of 0x%04h (%s) gave 0x%08h, expected 0x%08h", address, what, data,
                       value));
    end
  endfunction

  // Apply an acknowledged transfer to the model
  function automatic void model_acknowledge(bit write, logic [15:0] address, logic [31:0] data,
                                            logic [31:0] rdata);
    int phase;
    int index;
    if (transfer_hit) begin
      if (!write) reads_skipped++;
      model_forget(write, address);
      return;
    end

    // Control
    if (address == AddrControl) begin
      if (!write) begin
        model_compare(address, rdata, model_running_known, {31'd0, model_running}, "control");
        model_running = rdata[0];
        model_running_known = 1'b1;
      end else if (!data[0]) begin
        model_running = 1'b0;
        model_running_known = 1'b1;
      end else if (!model_running_known || (!model_running && !model_reset_seen_known)) begin
        model_forget(write, address);
      end else if (!model_running && model_reset_seen) begin
        model_error = 1'b1;
      end else if (!model_running) begin
        model_running = 1'b1;
        model_forget_flux();
      end

    // Status
    end else if (address == AddrStatus) begin
      if (!write) begin
        model_compare(address, rdata & 32'h1, model_running_known, {31'd0, !model_running}, "halted");
        model_compare(address, rdata & 32'h2, model_error_known, {30'd0, model_error, 1'b0}, "access error");
        model_compare(address, rdata & 32'h4, model_reset_seen_known, {29'd0, model_reset_seen, 2'd0},
                      "model reset seen");
        model_compare(address, rdata & ~32'h7, 1'b1, 32'h0, "status upper bits");
        model_running = !rdata[0];
        model_error = rdata[1];
        model_reset_seen = rdata[2];
        model_running_known = 1'b1;
        model_error_known = 1'b1;
        model_reset_seen_known = 1'b1;
      end else begin
        if (data[1]) begin
          model_error = 1'b0;
          model_error_known = 1'b1;
        end
        if (data[2]) begin
          model_reset_seen = 1'b0;
          model_reset_seen_known = 1'b1;
        end
      end

    // Step count, exact while halted and between the request and the acknowledge while running
    end else if (address == AddrStepCount) begin
      if (!write) begin
        if (longint'(rdata) < request_beats || longint'(rdata) > beats_since_reset + 1)
          fail($sformatf("port model: step count %0d read while %0d to %0d beats were seen", rdata,
                         request_beats, beats_since_reset));
        model_compare(address, rdata, model_running_known && !model_running, 32'(beats_since_reset),
                      "step count while halted");
      end

    // Phase registers and banks, refused while running
    end else if (is_phase_register(address) || is_bank_word(address)) begin
      if (!model_running_known) begin
        if (!write) reads_skipped++;
        model_forget(write, address);
      end else if (model_running) begin
        if (!write) model_compare(address, rdata, 1'b1, 32'h0, "refused read");
        model_error = 1'b1;
      end else if (is_bank_word(address)) begin
        if (write) begin
          model_bank[address] = data;
        end else begin
          model_compare(address, rdata, model_bank.exists(address), model_bank.exists(address) ?
                        model_bank[address] : 32'h0, "bank word");
          model_bank[address] = rdata;
        end
      end else begin
        phase = phase_offset(address) / 8;
        index = phase_offset(address) % 8;
        if (write && index < 5) begin
          model_phase[phase][index] = phase_readback(index, data);
          model_phase_known[phase][index] = 1'b1;
        end else if (!write) begin
          model_compare(address, rdata, model_phase_known[phase][index], model_phase[phase][index],
                        phase_name(phase, index));
          model_phase[phase][index] = rdata;
          model_phase_known[phase][index] = 1'b1;
        end
      end

    // Reserved and unmapped
    end else if (!write) begin
      model_compare(address, rdata, 1'b1, 32'h0, "unmapped");
    end
  endfunction

  // Acknowledge latency

  // Counts are host_clk edges. A transfer starts at the first edge with host_req high, but not before
  // the third or fourth edge after the previous host_ack rose. A transfer that a reset meets, or whose
  // request comes before the fifth edge after a reset, is left untimed.
  int host_edges = 0;
  int quiet_edges = 0;
  int request_edge = -1;
  int request_quiet;
  int last_ack_edge = -1;
  bit latency_open;
  int acks_timed = 0;
  int acks_untimed = 0;
  logic latency_ack_prev = 1'b0;

  // Cycles from the start of a transfer to its acknowledge
  function automatic void latency_range(bit write, logic [15:0] address, logic [31:0] data,
                                        output int shortest, output int longest);
    shortest = 4;
    longest = 4;
    if ((is_phase_register(address) || is_bank_word(address)) && !(write && is_current(address))) begin
      if (!model_running_known) longest = 8;
      else if (!model_running) {shortest, longest} = {32'd7, 32'd8};
    end else if (address == AddrControl && write && !data[0]) begin
      if (!model_running_known || model_running) longest = 8;
    end
  endfunction

  always @(posedge host_clk) begin
    bit reset_low;
    bit request_high;
    int earliest;
    int latest;
    int shortest;
    int longest;
    reset_low = !rst_n || !host_rst_n;
    request_high = host_req === 1'b1;
    host_edges++;
    if (reset_low) begin
      quiet_edges = 0;
      last_ack_edge = -1;
      latency_open = 1'b0;
    end else begin
      quiet_edges++;
    end
    if (!request_high) request_edge = -1;
    else if (request_edge < 0) begin
      request_edge = host_edges;
      request_quiet = quiet_edges;
      latency_open = !reset_low;
    end

    #1.0;
    if (host_ack === 1'b1 && latency_ack_prev !== 1'b1 && request_edge >= 0 && monitor_on && !failed) begin
      if (latency_open && (last_ack_edge >= 0 || request_quiet >= 5)) begin
        latency_range(host_write, host_addr, host_wdata, shortest, longest);
        earliest = request_edge;
        latest = request_edge;
        if (last_ack_edge >= 0) begin
          earliest = last_ack_edge + 3 > earliest ? last_ack_edge + 3 : earliest;
          latest = last_ack_edge + 4 > latest ? last_ack_edge + 4 : latest;
        end
        acks_timed++;
        if (host_edges < earliest + shortest || host_edges > latest + longest)
          fail($sformatf("host_ack for %s of 0x%04h rose %0d host cycles after the request, expected %0d to %0d",
                         access_name(host_write), host_addr, host_edges - request_edge,
                         earliest + shortest - request_edge, latest + longest - request_edge));
      end else begin
        acks_untimed++;
      end
      last_ack_edge = reset_low ? -1 : host_edges;
    end
    latency_ack_prev = host_ack;
  end

  // Perform one four-phase transfer, which a host reset can cut short
  task automatic host_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit acked);
    int waited;
    if ($realtime != host_edge_ns) @(negedge host_clk);
    host_cut = 1'b0;
    host_write = write;
    host_addr = address;
    host_wdata = write ? data : $urandom;
    transfer_hit = 1'b0;
    request_beats = beats_since_reset;
    host_req = 1'b1;
    request_ns = $realtime;
    transfer_count++;
    acked = 1'b0;
    rdata = '0;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge host_clk);
      if (host_cut) begin
        model_forget(write, address);
        host_req = 1'b0;
        host_edge_ns = $realtime;
        return;
      end
      if (host_ack === 1'b1) break;
      waited++;
      if (waited > ack_limit)
        fail($sformatf("no host_ack for %s of 0x%04h after %0d host cycles", access_name(write),
                       address, waited));
    end
    ack_seen_ns = $realtime;
    rdata = host_rdata;
    acked = 1'b1;
    model_acknowledge(write, address, data, rdata);

    // Hold the request for 0, 1 or 2 more host cycles in turn. A read's data must hold for as long as host_ack
    // is high.
    for (int held = 0; held < transfer_count % 3; held++) begin
      @(negedge host_clk);
      if (host_cut) break;
      if (!write && host_rdata !== rdata)
        fail($sformatf("host_rdata changed from 0x%08h to 0x%08h while host_ack was high after the read of 0x%04h",
                       rdata, host_rdata, address));
    end
    host_req = 1'b0;

    // Wait for the acknowledge to fall. A read's data must hold for as long as host_ack is high.
    waited = 0;
    forever begin
      @(negedge host_clk);
      if (host_cut || host_ack === 1'b0) break;
      if (!write && host_rdata !== rdata)
        fail($sformatf("host_rdata changed from 0x%08h to 0x%08h while host_ack was high after the read of 0x%04h",
                       rdata, host_rdata, address));
      waited++;
      if (waited > ack_limit)
        fail($sformatf("host_ack stuck high after %s of 0x%04h", access_name(write), address));
    end
    ack_low_ns = $realtime;
    host_edge_ns = $realtime;
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    host_transfer(1'b1, address, data, unused, acked);
    if (!acked) fail($sformatf("write of 0x%04h cut unexpectedly", address));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    bit acked;
    host_transfer(1'b0, address, '0, data, acked);
    if (!acked) fail($sformatf("read of 0x%04h cut unexpectedly", address));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value)
      fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // Read a register that must have a set bit pattern under a mask
  task automatic expect_masked(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, address,
                     data, value, mask));
  endtask

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic logic [15:0] phase_addr(int phase, int index);
    return 16'h0010 + 16'(8 * phase + index);
  endfunction

  // Offset of a phase register address from the first one
  function automatic int phase_offset(logic [15:0] address);
    return int'(address) - 16;
  endfunction

  function automatic logic [15:0] bank_addr(int bank, int word);
    return 16'h2000 + 16'(512 * bank + word);
  endfunction

  // Value a phase register reads back after a write
  function automatic logic [31:0] phase_readback(int index, logic [31:0] written);
    case (index)
      0, 1: return {16'h0000, written[15:0]};
      2, 3: return {{16{written[15]}}, written[15:0]};
      4: return {{8{written[23]}}, written[23:0]};
      default: return '0;
    endcase
  endfunction

  function automatic string phase_name(int phase, int index);
    string names [6] = '{"KV", "KR", "M1", "M2", "FLUX", "CURRENT"};
    return $sformatf("%s_%s", names[index], phase == 0 ? "A" : phase == 1 ? "B" : "C");
  endfunction

  // Drive input and resets

  task automatic drive_input(logic [37:0] value);
    wait (pulse_state == 0);
    @(negedge clk);
    {in_gate, in_vdc, in_angle} = value;
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  real model_reset_end_ns;

  task automatic pulse_model_reset(real cycles);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
    model_reset_end_ns = $realtime;
  endtask

  task automatic pulse_host_reset(real cycles);
    host_rst_n = 1'b0;
    #(cycles * host_period_ns);
    host_rst_n = 1'b1;
  endtask

  // Reset both domains at the start of a run
  task automatic reset_all();
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_req = 1'b0;
    in_valid = 1'b0;
    model_reset();
    repeat (8) @(posedge host_clk);
    #1.7;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (4) @(posedge host_clk);
    monitor_on = 1'b1;
    host_monitor_on = 1'b1;
  endtask

  // Check every register against its state after a model reset
  task automatic expect_model_reset_state(string what);
    expect_reg(AddrControl, 32'h0, what);
    expect_reg(AddrStatus, StatusHalted | StatusResetSeen, what);
    expect_reg(AddrStepCount, 32'h0, what);
    expect_reg(AddrReserved, 32'h0, what);
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 6; index++)
        expect_reg(phase_addr(phase, index), 32'h0, {what, " ", phase_name(phase, index)});
  endtask

  // Cases from the reference model

  string loaded_case;
  int stim_base;
  int planned_steps;
  int best_length;
  longint best_cycles;
  longint best_beats;
  real best_first_ns;
  real best_last_ns;


  task automatic load_case(string name);
    string folder;
    folder = {case_root, "/", name};
    for (int i = 0; i < GridWords; i++) grid_mem[i] = {1'b1, 32'h0};
    for (int i = 0; i < ScriptMax; i++) script_mem[i] = {1'b1, 64'h0};
    for (int i = 0; i < StepMax; i++) stim_mem[i] = {1'b1, 40'h0};
    for (int i = 0; i < StepMax; i++) expect_mem[i] = {1'b1, 136'h0};
    $readmemh({folder, "/grid.hex"}, grid_mem);
    $readmemh({folder, "/script.hex"}, script_mem);
    $readmemh({folder, "/stimulus.hex"}, stim_mem);
    $readmemh({folder, "/expect.hex"}, expect_mem);
    for (int i = 0; i < GridWords; i++)
      if (grid_mem[i][32]) fail($sformatf("%s/grid.hex has %0d words, expected %0d", folder, i, GridWords));
    if (script_mem[0][64]) fail($sformatf("%s/script.hex is missing or empty", folder));
    loaded_case = name;
  endtask

  task automatic load_grid();
    $display("  loading 12 banks of %s through the register port", loaded_case);
    for (int bank = 0; bank < 12; bank++)
      for (int word = 0; word < 512; word++)
        write_reg(bank_addr(bank, word), grid_mem[512 * bank + word][31:0]);
  endtask

  // Run one segment of the script, or pulse rst_n after beat abort_beat instead of halting
  task automatic run_segment(int length, int abort_beat, output bit aborted);
    int waited;
    int limit;
    aborted = 1'b0;
    if (length < 1 || stim_base + length > StepMax) fail($sformatf("segment of %0d steps does not fit", length));
    for (int j = 0; j < length; j++)
      if (stim_mem[stim_base + j][40] || expect_mem[stim_base + j][136])
        fail($sformatf("%s: stimulus or expect file ends before line %0d", loaded_case, stim_base + j));

    // Change the input while halted, then drive line 0
    repeat (2 + $urandom_range(3)) begin
      drive_input(38'({$urandom, $urandom}));
      repeat ($urandom_range(6)) @(negedge clk);
    end
    drive_input(stim_mem[stim_base][37:0]);

    // Start the segment
    seg_base = stim_base;
    seg_length = length;
    seg_beats = 0;
    beat_in_run = 1'b0;
    beat_mode = BeatsCompare;
    write_reg(AddrControl, 32'h1);

    // Wait for beat n - 2, or for the abort beat
    limit = int'((length + 4) * 8 * period_ns / host_period_ns) + 400;
    waited = 0;
    while (abort_beat >= 0 ? seg_beats <= abort_beat : seg_beats < length - 1) begin
      @(negedge host_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: segment at line %0d stalled after %0d of %0d beats", loaded_case, seg_base,
                       seg_beats, length));
    end

    if (abort_beat >= 0) begin
      #($urandom_range(8000) / 1000.0);
      $display("  model reset after %0d beats of the segment at line %0d", seg_beats, seg_base);
      pulse_model_reset(6.0);
      aborted = 1'b1;
      return;
    end

    // Halt and check that the planned steps all came
    write_reg(AddrControl, 32'h0);
    beat_mode = BeatsNone;
    expect_masked(AddrStatus, StatusHalted, StatusHalted, "halted once run = 0 is acknowledged");
    if (seg_beats < length)
      fail($sformatf("%s: %0d beats in a segment of %0d steps", loaded_case, seg_beats, length));
    if (length > best_length && seg_beats > 1) begin
      best_length = length;
      best_beats = longint'(seg_beats);
      best_cycles = seg_last_cycle - seg_first_cycle;
      best_first_ns = seg_first_ns;
      best_last_ns = seg_last_ns;
    end
    $display("  segment at line %0d: %0d steps planned, %0d beats compared", seg_base, length, seg_beats);
    stim_base += length;
    planned_steps += length;
  endtask

  // Execute a case script, keeping the banks when skip_grid is set
  task automatic run_case(string name, bit skip_grid = 1'b0, int abort_beat = -1);
    int pc;
    logic [64:0] command;
    logic [7:0] opcode;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] count;
    bit aborted;
    load_case(name);
    if (skip_grid) $display("  case %s, banks kept", name);
    else $display("  case %s", name);
    pc = 0;
    stim_base = 0;
    planned_steps = 0;
    forever begin
      if (pc >= ScriptMax) fail($sformatf("%s: script has no end command", name));
      command = script_mem[pc];
      if (command[64]) fail($sformatf("%s: script ends without an end command at line %0d", name, pc));
      opcode = command[63:56];
      address = command[55:40];
      data = command[31:0];
      pc++;
      if (opcode == 8'h00) break;
      case (opcode)
        8'h01: write_reg(address, data);
        8'h02: expect_reg(address, data, $sformatf("%s script line %0d", name, pc - 1));
        8'h03: if (!skip_grid) load_grid();
        8'h04: begin
          run_segment(int'(data), abort_beat, aborted);
          if (aborted) return;
        end
        8'h05: repeat (data) @(posedge clk);
        default: fail($sformatf("%s: unknown command %016h at script line %0d", name, command[63:0], pc - 1));
      endcase
    end

    // Check the step count against the plan and the beats seen
    read_reg(AddrStepCount, count);
    if (count < planned_steps || longint'(count) != beats_since_reset)
      fail($sformatf("%s: step count %0d after %0d planned steps and %0d beats", name, count, planned_steps,
                     beats_since_reset));
    $display("  case %s passed: %0d steps planned, %0d completed", name, planned_steps, count);
  endtask

  // Register shadow for reset checks

  logic [31:0] shadow_phase [3][6];
  logic [31:0] shadow_status;
  logic [15:0] tracked_addr [$];
  logic [31:0] tracked_value [$];

  task automatic track_bank_word(logic [15:0] address, logic [31:0] value);
    write_reg(address, value);
    foreach (tracked_addr[i])
      if (tracked_addr[i] == address) begin
        tracked_value[i] = value;
        return;
      end
    tracked_addr.push_back(address);
    tracked_value.push_back(value);
  endtask

  // Compare every register with the shadow copy, where loose_addr may also hold loose_value
  task automatic check_shadow(string what, logic [15:0] loose_addr, logic [31:0] loose_value);
    logic [31:0] data;
    logic [15:0] address;
    expect_reg(AddrControl, 32'h0, what);
    expect_reg(AddrStatus, shadow_status, what);
    expect_reg(AddrStepCount, 32'h0, what);
    expect_reg(AddrReserved, 32'h0, what);
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 6; index++) begin
        address = phase_addr(phase, index);
        read_reg(address, data);
        if (address == loose_addr && data === loose_value) shadow_phase[phase][index] = data;
        if (data !== shadow_phase[phase][index])
          fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h%s", what, phase_name(phase, index), data,
                         shadow_phase[phase][index],
                         address == loose_addr ? $sformatf(" or 0x%08h", loose_value) : ""));
      end
    foreach (tracked_addr[i]) begin
      read_reg(tracked_addr[i], data);
      if (tracked_addr[i] == loose_addr && data === loose_value) tracked_value[i] = data;
      if (data !== tracked_value[i])
        fail($sformatf("%s: bank word 0x%04h reads 0x%08h, expected 0x%08h%s", what, tracked_addr[i], data,
                       tracked_value[i], tracked_addr[i] == loose_addr ? $sformatf(" or 0x%08h", loose_value) : ""));
    end
  endtask

  task automatic load_shadow_phase();
    logic [31:0] value;
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 5; index++) begin
        value = $urandom;
        write_reg(phase_addr(phase, index), value);
        shadow_phase[phase][index] = phase_readback(index, value);
      end
  endtask

  task automatic clear_shadow_phase();
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 6; index++) shadow_phase[phase][index] = '0;
  endtask

  // Transfer length in host cycles, measured on an undisturbed read
  task automatic measure_transfer(logic [15:0] address, output int host_cycles, output int clk_cycles);
    logic [31:0] data;
    read_reg(address, data);
    host_cycles = int'((ack_low_ns - request_ns) / host_period_ns + 0.5);
    clk_cycles = int'((ack_low_ns - request_ns) / period_ns) + 1;
    $display("  a transfer takes %0d host cycles (%0d model cycles)", host_cycles, clk_cycles);
  endtask

  // Runs

  task automatic test_workload();
    longint per_step;
    reset_all();
    run_case("workload");
    if (best_beats < 2) fail("workload: no sustained segment to measure");
    per_step = best_cycles / (best_beats - 1);
    if (per_step * (best_beats - 1) != best_cycles) fail("workload: uneven step spacing");
    $display("FIGURE cycles_per_step %0d", per_step);
    $display("FIGURE sustained_start_ns %0.0f", best_first_ns);
    $display("FIGURE sustained_end_ns %0.0f", best_last_ns);
    if (per_step != 8) fail($sformatf("workload: %0d cycles per step, expected 8", per_step));
  endtask

  task automatic test_case(string name);
    reset_all();
    late_drive = name == "halt_resume" || name == "random";
    if (late_drive) $display("  late drive: each input in s6, a decoy in s7");
    run_case(name);
  endtask

  // Check the register map
  task automatic test_regmap();
    logic [31:0] value;
    logic [31:0] count;
    logic [31:0] previous;
    logic [15:0] unmapped [$];
    int bank_words [12] = '{0, 1, 2, 4, 5, 8, 16, 32, 64, 128, 256, 511};
    logic [15:0] above_banks [3] = '{16'h3800, 16'h3A05, 16'h3FFF};
    reset_all();

    $display("  reset values");
    expect_model_reset_state("after reset");

    // Check read and write of every phase register with two patterns
    $display("  phase registers");
    for (int pass = 0; pass < 2; pass++) begin
      for (int phase = 0; phase < 3; phase++)
        for (int index = 0; index < 6; index++) begin
          value = pass == 0 ? 32'h5A00_8000 ^ (32'h0101_0101 * (6 * phase + index + 1))
                            : 32'h00A5_7F00 ^ (32'h0010_0111 * (6 * phase + index + 1));
          write_reg(phase_addr(phase, index), value);
          shadow_phase[phase][index] = phase_readback(index, value);
        end
      for (int phase = 0; phase < 3; phase++)
        for (int index = 0; index < 6; index++)
          expect_reg(phase_addr(phase, index), shadow_phase[phase][index], $sformatf("pattern %0d %s", pass,
                     phase_name(phase, index)));
    end
    expect_reg(AddrControl, 32'h0, "control after phase writes");
    expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "status after phase writes");

    // Write the read-only and reserved registers
    write_reg(AddrStepCount, 32'hFFFF_FFFF);
    expect_reg(AddrStepCount, 32'h0, "step count is read only");
    write_reg(AddrReserved, 32'hFFFF_FFFF);
    expect_reg(AddrReserved, 32'h0, "reserved register");

    // Check control and status access types
    $display("  control and status");
    write_reg(AddrControl, 32'hFFFF_FFFE);
    expect_reg(AddrControl, 32'h0, "control upper bits");
    write_reg(AddrControl, 32'h0000_0001);
    expect_reg(AddrControl, 32'h0, "run refused while model reset seen");
    expect_reg(AddrStatus, StatusHalted | StatusError | StatusResetSeen, "error after refused run");
    write_reg(AddrStatus, StatusError);
    expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "access error cleared by 1");
    write_reg(AddrControl, 32'hFFFF_FFFF);
    expect_reg(AddrStatus, StatusHalted | StatusError | StatusResetSeen, "error after refused run");
    write_reg(AddrStatus, 32'hFFFF_FFF8);
    expect_reg(AddrStatus, StatusHalted | StatusError | StatusResetSeen, "status ignores other bits");
    write_reg(AddrStatus, StatusResetSeen);
    expect_reg(AddrStatus, StatusHalted | StatusError, "model reset seen cleared by 1");
    write_reg(AddrStatus, StatusHalted);
    expect_reg(AddrStatus, StatusHalted | StatusError, "halted is read only");
    write_reg(AddrStatus, StatusError);
    expect_reg(AddrStatus, StatusHalted, "status clear");
    write_reg(AddrControl, 32'h0);
    expect_reg(AddrStatus, StatusHalted, "run = 0 while halted");

    // Write every bank at addresses that toggle each word bit
    $display("  banks");
    for (int bank = 0; bank < 12; bank++)
      foreach (bank_words[i]) begin
        value = (32'h9E37_79B1 * (bank + 1)) ^ (32'h85EB_CA6B * (bank_words[i] + 3));
        if (i == 0) value = bank[0] ? 32'hFFFF_FFFF ^ bank : 32'h0000_0000 | (bank << 24);
        track_bank_word(bank_addr(bank, bank_words[i]), value);
      end
    foreach (tracked_addr[i]) expect_reg(tracked_addr[i], tracked_value[i], "bank read-back");

    // Zero the coefficients so that a running engine stays at rest
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 5; index++) begin
        write_reg(phase_addr(phase, index), 32'h0);
        shadow_phase[phase][index] = '0;
      end
    expect_reg(phase_addr(0, 5), 32'h0, "current");

    // Run and check that phase and bank accesses are refused
    $display("  accesses while running");
    drive_input({6'b111111, 16'hFFFF, 16'h1234});
    beat_in_run = 1'b0;
    beat_mode = BeatsZero;
    write_reg(AddrControl, 32'h1);
    expect_reg(AddrControl, 32'h1, "control while running");
    expect_masked(AddrStatus, 32'h7, 32'h0, "status while running");
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 6; index++) begin
        expect_reg(phase_addr(phase, index), 32'h0, {"read while running ", phase_name(phase, index)});
        expect_reg(AddrStatus, StatusError, {"error after read of ", phase_name(phase, index)});
        write_reg(AddrStatus, StatusError);
        write_reg(phase_addr(phase, index), 32'h0012_3457 + index);
        expect_reg(AddrStatus, StatusError, {"error after write of ", phase_name(phase, index)});
        write_reg(AddrStatus, StatusError);
      end
    for (int bank = 0; bank < 12; bank++) begin
      expect_reg(bank_addr(bank, 511), 32'h0, $sformatf("read of bank %0d while running", bank));
      expect_reg(AddrStatus, StatusError, "error after bank read");
      write_reg(AddrStatus, StatusError);
      write_reg(bank_addr(bank, bank == 0 ? 0 : 511), 32'hDEAD_0000 + bank);
      expect_reg(AddrStatus, StatusError, "error after bank write");
      write_reg(AddrStatus, StatusError);
    end

    // Control, status and step count keep working while running
    read_reg(AddrStepCount, previous);
    write_reg(AddrControl, 32'h1);
    expect_reg(AddrStatus, 32'h0, "run = 1 while running");
    read_reg(AddrStepCount, count);
    if (count <= previous) fail($sformatf("step count %0d did not advance from %0d while running", count, previous));
    write_reg(AddrStepCount, 32'h0);
    expect_reg(AddrReserved, 32'h0, "reserved while running");
    expect_reg(16'h0016, 32'h0, "unmapped while running");
    expect_reg(AddrStatus, 32'h0, "unmapped access sets no error");

    // Check that the space above the banks stays unmapped while running
    foreach (above_banks[i]) begin
      expect_reg(above_banks[i], 32'h0, "unmapped above the banks while running");
      expect_reg(AddrStatus, 32'h0, "read above the banks sets no error");
      write_reg(above_banks[i], 32'hA5A5_0000 + i);
      expect_reg(AddrStatus, 32'h0, "write above the banks sets no error");
    end

    write_reg(AddrStatus, StatusResetSeen);
    expect_reg(AddrStatus, 32'h0, "status clear while running");

    // Halt and check that nothing running changed
    write_reg(AddrControl, 32'h0);
    beat_mode = BeatsNone;
    expect_reg(AddrControl, 32'h0, "control after halt");
    expect_reg(AddrStatus, StatusHalted, "status after halt");
    read_reg(AddrStepCount, count);
    if (longint'(count) != beats_since_reset || count < previous)
      fail($sformatf("step count %0d after %0d beats", count, beats_since_reset));
    $display("  %0d steps ran at rest", count);
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 6; index++)
        expect_reg(phase_addr(phase, index), 32'h0, {"after refused writes ", phase_name(phase, index)});
    foreach (tracked_addr[i]) expect_reg(tracked_addr[i], tracked_value[i], "bank after refused writes");

    // Unmapped space reads 0 and ignores writes, including aliases of mapped addresses
    $display("  unmapped addresses");
    for (int a = 3; a < 16; a++) if (a != 8) unmapped.push_back(16'(a));
    for (int phase = 0; phase < 3; phase++) begin
      unmapped.push_back(phase_addr(phase, 6));
      unmapped.push_back(phase_addr(phase, 7));
    end
    unmapped.push_back(16'h0028);
    unmapped.push_back(16'h0030);
    unmapped.push_back(16'h0050);
    unmapped.push_back(16'h0090);
    unmapped.push_back(16'h0110);
    unmapped.push_back(16'h0401);
    unmapped.push_back(16'h1000);
    unmapped.push_back(16'h1FFF);
    unmapped.push_back(16'h3800);
    unmapped.push_back(16'h3A05);
    unmapped.push_back(16'h3FFF);
    unmapped.push_back(16'h4000);
    unmapped.push_back(16'h6000);
    unmapped.push_back(16'h8010);
    unmapped.push_back(16'hA000);
    unmapped.push_back(16'hA201);
    unmapped.push_back(16'hE000);
    unmapped.push_back(16'hFFFF);
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "unmapped address");
    end
    expect_reg(AddrControl, 32'h0, "control after unmapped writes");
    expect_reg(AddrStatus, StatusHalted, "status after unmapped writes");
    for (int phase = 0; phase < 3; phase++)
      for (int index = 0; index < 6; index++)
        expect_reg(phase_addr(phase, index), 32'h0, {"after unmapped writes ", phase_name(phase, index)});
    foreach (tracked_addr[i]) expect_reg(tracked_addr[i], tracked_value[i], "bank after unmapped writes");
  endtask

  // Classify a model reset against the acknowledge of the transfer it hit. The host side learns of
  // a model reset only through its synchronizer, so an acknowledge that rises within that delay
  // after the reset may belong to an access performed before it.
  function automatic int reset_position(real reset_ns, real acked_ns);
    if (reset_ns < acked_ns - 3.5 * host_period_ns) return 0;
    if (reset_ns > acked_ns) return 2;
    return 1;
  endfunction

  // Check a model reset alone
  task automatic test_reset_model();
    int host_cycles;
    int clk_cycles;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] first_addr;
    logic [15:0] second_addr;
    bit acked;
    real reset_ns;
    int position;
    int positions [3];
    ack_limit = 400;
    reset_all();
    measure_transfer(AddrControl, host_cycles, clk_cycles);
    positions = '{0, 0, 0};

    // Reset while run = 1 is in flight
    $display("  reset during the run write");
    for (int offset = 0; offset <= clk_cycles + 2; offset++) begin
      write_reg(AddrStatus, StatusError | StatusResetSeen);
      write_reg(phase_addr(1, 0), 32'h1234);
      beat_in_run = 1'b0;
      beat_mode = BeatsFree;
      fork
        host_transfer(1'b1, AddrControl, 32'h1, data, acked);
        begin
          wait (host_req === 1'b1);
          repeat (offset) @(posedge clk);
          #(0.5 + $urandom_range(7000) / 1000.0);
          reset_ns = $realtime;
          pulse_model_reset(4.0);
        end
      join
      if (!acked) fail("run write cut by a model reset");
      position = reset_position(reset_ns, ack_seen_ns);
      positions[position]++;
      repeat (40) @(posedge clk);
      read_reg(AddrStatus, status);
      if (status[0] !== 1'b1 || status[2] !== 1'b1 || status[31:3] !== '0)
        fail($sformatf("offset %0d: status 0x%08h after a reset during the run write", offset, status));
      if (position == 0 && status[1] !== 1'b1)
        fail($sformatf("offset %0d: run write in flight at reset, but no access error (status 0x%08h)", offset,
                       status));
      if (position == 2 && status[1] !== 1'b0)
        fail($sformatf("offset %0d: access error after a reset that followed the acknowledge", offset));
      expect_reg(AddrControl, 32'h0, "control after reset during run write");
      expect_reg(AddrStepCount, 32'h0, "step count after reset during run write");
      expect_reg(phase_addr(1, 0), 32'h0, "KV_B after reset during run write");
    end
    $display("  %0d resets well before the acknowledge, %0d close to it, %0d after it", positions[0], positions[1],
             positions[2]);
    if (positions[0] == 0) fail("no reset landed well before the acknowledge of the run write");

    // Time a bank transfer, the longest kind
    measure_transfer(bank_addr(1, 0), host_cycles, clk_cycles);

    // Pulse rst_n at every offset of a read and of a write, then go on at once
    $display("  reset at every offset of a read and of a write");
    for (int word = 0; word < 2 * (clk_cycles + 4); word++) begin
      track_bank_word(bank_addr(1, word), 32'h1100_0000 + word * 32'h0001_0203);
      track_bank_word(bank_addr(6, word), 32'h6600_0000 + word * 32'h0003_0102);
    end
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < clk_cycles + 4; offset++) begin
        first_addr = bank_addr(1, 2 * offset + kind);
        second_addr = bank_addr(6, 2 * offset + 1 - kind);
        value = $urandom;
        fork
          begin
            host_transfer(kind[0], first_addr, value, first_data, acked);
            if (!acked) fail("transfer cut by a model reset");
            if (offset[0]) host_transfer(1'b0, second_addr, '0, data, acked);
            else host_transfer(1'b1, second_addr, ~value, data, acked);
            if (!acked) fail("transfer after a model reset was cut");
          end
          begin
            wait (host_req === 1'b1);
            repeat (offset) @(posedge clk);
            #(0.3 + (offset % 8) * 1.0);
            pulse_model_reset(4.0);
          end
        join
        if (kind == 0 && first_data !== tracked_value[2 * (2 * offset + kind)])
          fail($sformatf("read of 0x%04h with reset at offset %0d returned 0x%08h, expected 0x%08h", first_addr,
                         offset, first_data, tracked_value[2 * (2 * offset + kind)]));
        if (offset[0] && data !== tracked_value[2 * (2 * offset + 1 - kind) + 1])
          fail($sformatf("read of 0x%04h after reset at offset %0d returned 0x%08h, expected 0x%08h", second_addr,
                         offset, data, tracked_value[2 * (2 * offset + 1 - kind) + 1]));
        if (kind == 1) tracked_value[2 * (2 * offset + kind)] = value;
        if (!offset[0]) tracked_value[2 * (2 * offset + 1 - kind) + 1] = ~value;

        // Check that a late repeat of the first write cannot overtake a newer one
        if (kind == 1) begin
          write_reg(first_addr, value ^ 32'h0F0F_F0F0);
          tracked_value[2 * (2 * offset + kind)] = value ^ 32'h0F0F_F0F0;
        end
        expect_reg(first_addr, tracked_value[2 * (2 * offset + kind)], $sformatf("offset %0d first word", offset));
        expect_reg(second_addr, tracked_value[2 * (2 * offset + 1 - kind) + 1],
                   $sformatf("offset %0d second word", offset));
      end
    foreach (tracked_addr[i]) expect_reg(tracked_addr[i], tracked_value[i], "bank words after transfer resets");

    // Reset in the middle of bank writes, then read back everything written
    $display("  reset during bank writes");
    for (int bank = 0; bank < 12; bank++) begin
      track_bank_word(bank_addr(bank, 40), 32'hC0DE_0000 + bank);
      track_bank_word(bank_addr(bank, 47), 32'hC0DE_1000 + bank);
    end
    for (int step = 0; step < 48; step++) begin
      first_addr = bank_addr(step % 12, 41 + step / 12);
      value = {step[7:0], 8'h5A, ~step[7:0], 8'hA5};
      if (step % 2 == 0) begin
        fork
          track_bank_word(first_addr, value);
          begin
            wait (host_req === 1'b1);
            repeat ((step * 5) % (clk_cycles + 2)) @(posedge clk);
            #(0.2 + (step % 5) * 1.7);
            pulse_model_reset(4.0);
          end
        join
      end else begin
        track_bank_word(first_addr, value);
      end
    end
    foreach (tracked_addr[i]) expect_reg(tracked_addr[i], tracked_value[i], "bank words after reset during writes");

    // Access in the first host cycle after the reset ends, and one raised during the reset
    $display("  access right after a reset");
    for (int trial = 0; trial < 8; trial++) begin
      @(negedge clk);
      #($urandom_range(8000) / 1000.0);
      if (trial[0]) begin
        fork
          pulse_model_reset(4.0 + trial);
          begin
            #(1.0);
            expect_reg(tracked_addr[trial], tracked_value[trial], "read raised during a model reset");
          end
        join
        if (ack_seen_ns < model_reset_end_ns) fail("transfer acknowledged while rst_n was asserted");
      end else begin
        pulse_model_reset(4.0 + trial);
        host_edge_ns = -1.0;
        expect_reg(tracked_addr[trial], tracked_value[trial], "read in the first cycle after a model reset");
        write_reg(phase_addr(trial % 3, 1), 32'h0000_4321 + trial);
        expect_reg(phase_addr(trial % 3, 1), 32'h0000_4321 + trial, "write after a model reset");
      end
    end
    expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "status after resets");

    // Drive an input before and during a reset, which must leave the engine a cleared input
    $display("  input during a reset");
    drive_input({6'b111111, 16'hFFFF, 16'h8000});
    fork
      pulse_model_reset(10.0);
      begin
        repeat (3) @(negedge clk);
        drive_input({6'b111111, 16'hFFFF, 16'h4000});
      end
    join
    write_reg(AddrStatus, StatusResetSeen);
    for (int phase = 0; phase < 3; phase++) write_reg(phase_addr(phase, 0), 32'hFFFF);
    beat_in_run = 1'b0;
    beat_mode = BeatsZero;
    write_reg(AddrControl, 32'h1);
    repeat (40) @(posedge clk);
    write_reg(AddrControl, 32'h0);
    beat_mode = BeatsNone;
    if (beats_since_reset < 3) fail("engine did not step after a reset with a cleared input");
    pulse_model_reset(4.0);

    // Reset in the middle of a running case, then rerun it on the banks that stayed
    $display("  reset while running");
    run_case(small_case, 1'b0, 3);
    host_edge_ns = -1.0;
    expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "first access after a reset while running");
    expect_model_reset_state("after a reset while running");
    run_case(small_case, 1'b1);
  endtask

  // Step a flux ramp that stays below zero, so that no grid is needed, and check every beat.
  // With both gates on and psi_c <= 0, the current is 0 and each step adds round(KV * Vdc / 2^16).
  task automatic run_ramp(int steps, bit host_resets);
    logic [15:0] rise [3] = '{16'h3000, 16'h5000, 16'h7000};
    logic [15:0] vdc;
    logic [31:0] count;
    longint first_beats;
    vdc = 16'h9000;
    write_reg(AddrStatus, StatusResetSeen);
    for (int phase = 0; phase < 3; phase++) begin
      ramp_flux[phase] = -24'sh7F_0000 + 24'(phase * 4096);
      ramp_rise[phase] = 24'((32'(rise[phase]) * 32'(vdc) + 32'd32768) >> 16);
      write_reg(phase_addr(phase, 0), 32'(rise[phase]));
      write_reg(phase_addr(phase, 1), 32'h0000_1234);
      write_reg(phase_addr(phase, 2), 32'h0000_7FFF);
      write_reg(phase_addr(phase, 3), 32'hFFFF_8000);
      write_reg(phase_addr(phase, 4), 32'(ramp_flux[phase]));
    end
    if (steps * 16128 > 8257536) fail("flux ramp too long");
    drive_input({6'b111111, vdc, 16'($urandom)});
    first_beats = beats_since_reset;
    seg_beats = 0;
    beat_in_run = 1'b0;
    beat_mode = BeatsRamp;
    write_reg(AddrControl, 32'h1);
    while (seg_beats < steps) begin
      if (host_resets) host_reset_traffic();
      else @(negedge host_clk);
    end
    write_reg(AddrControl, 32'h0);
    beat_mode = BeatsNone;
    read_reg(AddrStepCount, count);
    if (longint'(count) != beats_since_reset) fail($sformatf("step count %0d after %0d beats", count,
                                                              beats_since_reset));
    for (int phase = 0; phase < 3; phase++) begin
      expect_reg(phase_addr(phase, 4), 32'(ramp_flux[phase]), "flux after the ramp");
      expect_reg(phase_addr(phase, 5), 32'h0, "current after the ramp");
    end
    $display("  flux ramp of %0d steps passed", beats_since_reset - first_beats);
  endtask

  // Cut a read of the step count with a host reset while a case runs
  task automatic host_reset_traffic();
    logic [31:0] data;
    longint beats_before;
    bit acked;
    int offset;
    offset = $urandom_range(12);
    fork
      host_transfer(1'b0, AddrStepCount, '0, data, acked);
      begin
        wait (host_req === 1'b1);
        repeat (offset) @(posedge host_clk);
        #(1.0 + $urandom_range(17000) / 1000.0);
        pulse_host_reset(4.0);
      end
    join
    beats_before = beats_since_reset;
    read_reg(AddrStepCount, data);
    if (longint'(data) < beats_before || longint'(data) > beats_since_reset + 1)
      fail($sformatf("step count %0d while %0d to %0d beats were seen", data, beats_before, beats_since_reset));
    expect_masked(AddrStatus, 32'h1, 32'h0, "status while running after a host reset");
  endtask

  // Check a host reset alone
  task automatic test_reset_host();
    int host_cycles;
    int clk_cycles;
    logic [15:0] targets [6] = '{16'h2005, 16'h0018, 16'h0024, 16'h3601, 16'h0010, 16'h2A10};
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] data;
    bit acked;
    bit write;
    int target_index;
    ack_limit = 400;
    reset_all();
    write_reg(AddrStatus, StatusResetSeen);
    shadow_status = StatusHalted;
    load_shadow_phase();
    shadow_phase[0][5] = '0;
    shadow_phase[1][5] = '0;
    shadow_phase[2][5] = '0;

    // Track bank words that a partly cleared address could reach
    foreach (targets[i]) begin
      target = targets[i];
      if (target >= 16'h2000)
        for (int sub = 0; sub < 16'h2000; sub++)
          if ((sub & ~int'(target[12:0])) == 0) track_bank_word(16'(sub | 16'h2000), $urandom);
    end
    $display("  %0d bank words tracked", tracked_addr.size());
    measure_transfer(16'h2005, host_cycles, clk_cycles);

    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset <= host_cycles + 1; offset++) begin
        target_index = (offset + 3 * phase) % 6;
        target = targets[target_index];
        write = (offset % 4) != 3;
        value = $urandom | 32'h1;
        fork
          host_transfer(write, target, value, data, acked);
          begin
            wait (host_req === 1'b1);
            repeat (offset) @(posedge host_clk);
            #(phase == 0 ? 1.3 : 11.1);
            pulse_host_reset(4.0);
          end
        join

        // Access in the first host cycle after the reset ends
        if (target >= 16'h2000) begin
          if (acked && write) begin
            foreach (tracked_addr[i]) if (tracked_addr[i] == target) tracked_value[i] = value;
          end
          check_shadow($sformatf("host reset at cycle %0d of a %s of 0x%04h", offset, access_name(write),
                                 target), write && !acked ? target : 16'hFFFF, value);
        end else begin
          if (acked && write) shadow_phase[phase_offset(target) / 8][phase_offset(target) % 8] =
              phase_readback(phase_offset(target) % 8, value);
          check_shadow($sformatf("host reset at cycle %0d of a %s of 0x%04h", offset, access_name(write),
                                 target), write && !acked ? target : 16'hFFFF,
                       phase_readback(phase_offset(target) % 8, value));
        end
      end

    // Access in the first host cycle after a host reset, and one raised during it
    $display("  access right after a host reset");
    for (int trial = 0; trial < 6; trial++) begin
      @(negedge host_clk);
      #(1.0 + $urandom_range(18000) / 1000.0);
      pulse_host_reset(4.0 + trial);
      host_edge_ns = -1.0;
      if (trial[0]) expect_reg(tracked_addr[trial], tracked_value[trial], "read in the first cycle after a host reset");
      else expect_reg(AddrStatus, shadow_status, "status read in the first cycle after a host reset");
    end
    check_shadow("after host resets", 16'hFFFF, '0);

    // Host resets while the model steps
    $display("  host resets while the model steps");
    reset_all();
    run_ramp(150, 1'b1);
  endtask

  // Check both resets together at their minimum length
  task automatic test_reset_both();
    int host_cycles;
    int clk_cycles;
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] data;
    bit acked;
    bit write;

    // Let the random start state run before the first reset
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    host_req = 1'b0;
    in_valid = 1'b0;
    repeat (5 + $urandom_range(10)) @(posedge host_clk);
    #($urandom_range(19000) / 1000.0);
    ack_limit = 400;
    fork
      pulse_model_reset(4.0);
      pulse_host_reset(4.0);
    join
    monitor_on = 1'b1;
    host_monitor_on = 1'b1;
    host_edge_ns = -1.0;
    expect_reg(AddrStatus, StatusHalted | StatusResetSeen, "first access after reset from a random start");
    expect_model_reset_state("after minimum resets from a random start");
    if (host_ack !== 1'b0 || out_valid !== 1'b0) fail("handshake or output active after reset");

    // Both resets at every cycle of a transfer
    $display("  both resets at every cycle of a transfer");
    write_reg(AddrStatus, StatusResetSeen);
    clear_shadow_phase();
    for (int i = 0; i < 8; i++) track_bank_word(bank_addr(3 * i / 2, 7 * i + 5), $urandom);
    measure_transfer(tracked_addr[0], host_cycles, clk_cycles);
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset <= host_cycles + 1; offset++) begin
        write = offset % 3 != 2;
        target = offset[0] ? tracked_addr[offset % 8] : phase_addr(offset % 3, offset % 5);
        value = $urandom;
        fork
          host_transfer(write, target, value, data, acked);
          begin
            wait (host_req === 1'b1);
            if (phase == 0) repeat (offset) @(posedge host_clk);
            else repeat (int'(offset * host_period_ns / period_ns)) @(posedge clk);
            #(phase == 0 ? 2.1 : 0.6);
            fork
              pulse_model_reset(4.0);
              pulse_host_reset(4.0);
            join
          end
        join
        host_edge_ns = -1.0;
        shadow_status = StatusHalted | StatusResetSeen;
        clear_shadow_phase();
        if (target >= 16'h2000) begin
          if (acked && write) foreach (tracked_addr[i]) if (tracked_addr[i] == target) tracked_value[i] = value;
          check_shadow($sformatf("both resets at cycle %0d of a %s of 0x%04h", offset, access_name(write),
                                 target), write && !acked ? target : 16'hFFFF, value);
        end else begin
          check_shadow($sformatf("both resets at cycle %0d of a %s of 0x%04h", offset, access_name(write),
                                 target), write && !acked ? target : 16'hFFFF,
                       phase_readback(phase_offset(target) % 8, value));
        end
      end

    // Step after minimum-length resets
    $display("  stepping after minimum resets");
    fork
      pulse_model_reset(4.0);
      pulse_host_reset(4.0);
    join
    host_edge_ns = -1.0;
    run_ramp(60, 1'b0);
  endtask

  // A model reset during each write of the start sequence
  task automatic test_start_order();
    int host_cycles;
    int clk_cycles;
    logic [15:0] addresses [8];
    logic [31:0] values [8];
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    bit acked;
    real reset_ns;
    real clear_ack_ns;
    real run_ack_ns;
    int position;
    int offset;
    int bank_cycles;
    int accepted;
    ack_limit = 400;
    reset_all();
    measure_transfer(bank_addr(2, 7), host_cycles, bank_cycles);
    measure_transfer(AddrStatus, host_cycles, clk_cycles);
    accepted = 0;

    // Start sequence: clear, loads, run
    addresses[0] = AddrStatus;
    addresses[1] = phase_addr(0, 0);
    addresses[2] = phase_addr(1, 1);
    addresses[3] = phase_addr(2, 3);
    addresses[4] = bank_addr(2, 7);
    addresses[5] = bank_addr(9, 300);
    addresses[6] = phase_addr(1, 4);
    addresses[7] = AddrControl;
    values = '{StatusResetSeen, 32'h0000_7A31, 32'h0000_0C45, 32'h0000_F123, 32'h1357_2468, 32'h8642_9753,
               32'h0000_4000, 32'h1};
    for (int write_index = 0; write_index < 8; write_index++)
      for (int o = 0; o < 3; o++) begin
        offset = addresses[write_index] >= 16'h2000 ? bank_cycles : clk_cycles;
        offset = o == 0 ? 0 : o == 1 ? offset / 2 : offset - 2;
        expect_reg(AddrControl, 32'h0, "control before the start sequence");
        reset_ns = 0.0;
        clear_ack_ns = 0.0;
        for (int i = 0; i < 8; i++) begin
          if (i == 7) begin
            beat_in_run = 1'b0;
            beat_mode = BeatsFree;
          end
          if (i == write_index) begin
            fork
              host_transfer(1'b1, addresses[i], values[i], data, acked);
              begin
                wait (host_req === 1'b1);
                repeat (offset) @(posedge clk);
                #(0.4 + o * 2.5);
                reset_ns = $realtime;
                pulse_model_reset(4.0);
              end
            join
            if (!acked) fail("start sequence write cut by a model reset");
          end else begin
            write_reg(addresses[i], values[i]);
          end
          if (i == 0) clear_ack_ns = ack_seen_ns;
          if (i == 7) run_ack_ns = ack_seen_ns;
        end
        repeat (30) @(posedge clk);
        read_reg(AddrStatus, status);

        // A reset after the acknowledge of run = 1 stops a run that was accepted
        if (write_index == 7 && reset_position(reset_ns, run_ack_ns) != 0 &&
            (reset_position(reset_ns, run_ack_ns) == 2 || status == (StatusHalted | StatusResetSeen))) begin
          if (status !== (StatusHalted | StatusResetSeen))
            fail($sformatf("reset after the run write was acknowledged: status 0x%08h", status));
          expect_reg(AddrControl, 32'h0, "control after a reset that stopped the run");
          expect_reg(AddrStepCount, 32'h0, "step count after a reset that stopped the run");
          status = StatusHalted | StatusError | StatusResetSeen;
        end

        // Decide whether the run had to be refused
        position = write_index == 0 ? reset_position(reset_ns, clear_ack_ns) : 2;
        if (position == 2 || (position == 1 && status[0])) begin
          if (status !== (StatusHalted | StatusError | StatusResetSeen))
            fail($sformatf("reset during write %0d of the start sequence (offset %0d): status 0x%08h, run not refused",
                           write_index, offset, status));
          expect_reg(AddrControl, 32'h0, "control after a refused run");
          expect_reg(AddrStepCount, 32'h0, "step count after a refused run");
          if (beats_since_reset != 0) fail("steps after a refused run");
        end else begin
          if (status !== 32'h0)
            fail($sformatf("reset during the clear of the start sequence (offset %0d): status 0x%08h, run refused",
                           offset, status));
          expect_reg(AddrControl, 32'h1, "control after an accepted run");
          accepted++;
          write_reg(AddrControl, 32'h0);
          for (int i = 1; i < 6; i++) begin
            expected = addresses[i] >= 16'h2000 ? values[i] : phase_readback(phase_offset(addresses[i]) % 8, values[i]);
            expect_reg(addresses[i], expected, "load after an accepted run");
          end
        end
        beat_mode = BeatsNone;
        if (status[0]) $display("  reset during write %0d at offset %0d: run refused", write_index, offset);
        else $display("  reset during write %0d at offset %0d: run accepted", write_index, offset);
        fork
          pulse_model_reset(4.0);
        join
        host_edge_ns = -1.0;
      end
    if (accepted == 0) fail("no reset landed well before the acknowledge of the clear");
  endtask

  // Main sequence

  initial begin
    real started_ns;
    failed = 1'b0;
    monitor_on = 1'b0;
    host_monitor_on = 1'b0;
    reset_grace = 0;
    host_grace = 0;
    beat_mode = BeatsNone;
    beat_in_run = 1'b0;
    beats_since_reset = 0;
    last_beat_cycle = 0;
    held = '0;
    pulse_state = 0;
    host_cut = 1'b0;
    host_edge_ns = -1.0;
    transfer_count = 0;
    ack_limit = 200;
    best_length = 0;
    best_beats = 0;
    shadow_status = StatusHalted | StatusResetSeen;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_gate = '0;
    in_vdc = '0;
    in_angle = '0;
    host_req = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_root = "tests/cases";
    void'($value$plusargs("cases=%s", case_root));
    small_case = "limits";
    void'($value$plusargs("small_case=%s", small_case));
    rst_n = test_name == "reset_both" ? 1'b1 : 1'b0;
    host_rst_n = test_name == "reset_both" ? 1'b1 : 1'b0;
    #0.1;
    started_ns = $realtime;
    $display("srme_tb: run %s, clk period %0.3f ns, host clock period %0.1f ns", test_name, period_ns,
             host_period_ns);

    case (test_name)
      "workload": test_workload();
      "regmap": test_regmap();
      "limits", "freewheel_offset", "coupling", "halt_resume", "random": test_case(test_name);
      "reset_model": test_reset_model();
      "reset_host": test_reset_host();
      "reset_both": test_reset_both();
      "start_order": test_start_order();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Let late beats or handshake faults show
    repeat (20) @(posedge host_clk);
    $display("srme_tb: port model checked %0d reads, learned %0d, skipped %0d after resets", reads_checked,
             reads_learned, reads_skipped);
    $display("srme_tb: %0d acknowledges timed, %0d left untimed after resets", acks_timed, acks_untimed);
    if (reads_checked == 0 || acks_timed == 0) fail("no read checked or no acknowledge timed");
    if (!failed) begin
      $display("srme_tb: run %s done after %0d transfers and %0.1f us", test_name, transfer_count,
               ($realtime - started_ns) / 1000.0);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
