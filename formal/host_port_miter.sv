// Register port miter

// The original and the mutated host side run side by side on one model side, which the original drives.
// Sharing it is exact for as long as both send it the same request and command, which is checked. The
// lanes are left out, and lane_rdata is free within the rule under Register map below.
//
// Each clock input is a tick, high only in a formal step that holds a rising edge of that clock, and a flop
// loads only in the steps in which its clock ticks (tick_flops.v). Assumptions cite the sections of the
// Interface specification.
module host_port_miter (
  input  logic        clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        host_rst_n,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  input  logic [31:0] lane_rdata
);

  logic        model_rst_n;
  logic        port_rst_n;
  logic        host_ack_original;
  logic        host_ack_mutant;
  logic [31:0] host_rdata_original;
  logic [31:0] host_rdata_mutant;
  logic        request_original;
  logic        request_mutant;
  logic [48:0] command_original;
  logic [48:0] command_mutant;
  logic        request_sync;
  logic        done;
  logic        done_sync;
  logic        ready;
  logic        ready_sync;
  logic [31:0] read_data;
  logic        run_write;
  logic        run_value;
  logic        run;
  logic        running;
  logic [7:0]  stage;
  logic [31:0] step_count;
  logic        lane_valid;
  logic        lane_bank;
  logic        lane_write;
  logic [2:0]  lane_target;
  logic [2:0]  lane_select;
  logic [8:0]  lane_address;
  logic [31:0] lane_wdata;
  logic        readback_enable;

  // Connect the register port as srme.sv does
  // Ports: test_mode is 0 in functional operation, and scan_en is 0 outside scan shift.
  srme_reset_sync u_reset_sync_model (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (1'b0),
    .rst_n     (model_rst_n)
  );

  srme_reset_sync u_reset_sync_host (
    .clk       (host_clk),
    .raw_rst_n (host_rst_n),
    .test_mode (1'b0),
    .rst_n     (port_rst_n)
  );

  srme_host_port u_host_port (
    .host_clk        (host_clk),
    .rst_n           (port_rst_n),
    .scan_en         (1'b0),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack_original),
    .host_rdata      (host_rdata_original),
    .request         (request_original),
    .command_write   (command_original[48]),
    .command_address (command_original[47:32]),
    .command_wdata   (command_original[31:0]),
    .done            (done_sync),
    .ready           (ready_sync),
    .read_data       (read_data)
  );

  srme_host_port_mutant u_host_port_mutant (
    .host_clk        (host_clk),
    .rst_n           (port_rst_n),
    .scan_en         (1'b0),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack_mutant),
    .host_rdata      (host_rdata_mutant),
    .request         (request_mutant),
    .command_write   (command_mutant[48]),
    .command_address (command_mutant[47:32]),
    .command_wdata   (command_mutant[31:0]),
    .done            (done_sync),
    .ready           (ready_sync),
    .read_data       (read_data)
  );

  srme_sync u_sync_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request_original),
    .data_out (request_sync)
  );

  srme_sync u_sync_done (
    .clk      (host_clk),
    .rst_n    (port_rst_n),
    .data_in  (done),
    .data_out (done_sync)
  );

  srme_sync u_sync_ready (
    .clk      (host_clk),
    .rst_n    (port_rst_n),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  srme_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (model_rst_n),
    .scan_en    (1'b0),
    .run_write  (run_write),
    .run_value  (run_value),
    .run        (run),
    .running    (running),
    .stage      (stage),
    .step_count (step_count)
  );

  srme_access_unit u_access_unit (
    .clk             (clk),
    .rst_n           (model_rst_n),
    .scan_en         (1'b0),
    .request         (request_sync),
    .command_write   (command_original[48]),
    .command_address (command_original[47:32]),
    .command_wdata   (command_original[31:0]),
    .done            (done),
    .ready           (ready),
    .read_data       (read_data),
    .run_write       (run_write),
    .run_value       (run_value),
    .run             (run),
    .running         (running),
    .step_count      (step_count),
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_write      (lane_write),
    .lane_target     (lane_target),
    .lane_select     (lane_select),
    .lane_address    (lane_address),
    .lane_wdata      (lane_wdata),
    .readback_enable (readback_enable),
    .lane_rdata      (lane_rdata)
  );

  // Step the checkers on every formal step
  logic step;

  assign step = 1'b1;

  // Keep the pins of the last step
  logic        first = 1'b1;
  logic        past_host_clk;
  logic        past_rst_n;
  logic        past_host_rst_n;
  logic        past_req;
  logic        past_write;
  logic [15:0] past_addr;
  logic [31:0] past_wdata;
  logic        past_ack;
  logic [31:0] past_lane_rdata;
  logic        past_done;

  always_ff @(posedge step) begin
    first <= 1'b0;
    past_host_clk <= host_clk;
    past_rst_n <= rst_n;
    past_host_rst_n <= host_rst_n;
    past_req <= host_req;
    past_write <= host_write;
    past_addr <= host_addr;
    past_wdata <= host_wdata;
    past_ack <= host_ack_original;
    past_lane_rdata <= lane_rdata;
    past_done <= done;
  end

  // The host drives its pins just after a rising edge of host_clk
  logic host_turn;

  assign host_turn = !first & past_host_clk;

  // After a reset: both resets asserted at power-up
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (!host_rst_n);
    end
  end

  // Count clk edges since the last host_clk edge, and own clock edges while each reset is held
  logic       host_clk_seen = 1'b0;
  logic [2:0] clk_edges = 3'd0;
  logic [3:0] clk_edges_now;
  logic [2:0] model_reset_edges = 3'd0;
  logic [2:0] host_reset_edges = 3'd0;

  assign clk_edges_now = clk_edges + clk;

  always_ff @(posedge step) begin
    if (host_clk) begin
      host_clk_seen <= 1'b1;
      clk_edges <= {2'd0, clk};
    end else if (clk_edges_now <= 4'd7) begin
      clk_edges <= clk_edges_now[2:0];
    end
    if (rst_n) begin
      model_reset_edges <= 3'd0;
    end else if (clk & (model_reset_edges != 3'd7)) begin
      model_reset_edges <= model_reset_edges + 3'd1;
    end
    if (host_rst_n) begin
      host_reset_edges <= 3'd0;
    end else if (host_clk & (host_reset_edges != 3'd7)) begin
      host_reset_edges <= host_reset_edges + 3'd1;
    end
  end

  // Ports: clk at 8.695 ns and host_clk at 20 ns, asynchronous
  // Every 20 ns window holds 2 or 3 rising edges of clk, so every host_clk cycle does, in any phase. The
  // proof needs this: with 1 edge or with 4 the lemmas below fail.
`ifndef CLK_EDGES_MIN
`define CLK_EDGES_MIN 2
`endif
`ifndef CLK_EDGES_MAX
`define CLK_EDGES_MAX 3
`endif
  always_comb begin
    if (host_clk & host_clk_seen) begin
      assume (clk_edges >= `CLK_EDGES_MIN);
    end
    if (!host_clk) begin
      assume (clk_edges_now <= `CLK_EDGES_MAX);
    end
  end

  // Resets: each held for at least 4 cycles of its own clock while both clocks run
  always_comb begin
    if (!first & !past_rst_n & rst_n) begin
      assume (model_reset_edges >= 3'd4);
    end
    if (!first & !past_host_rst_n & host_rst_n) begin
      assume (host_reset_edges >= 3'd4);
    end
  end

  // Note a host reset since the host last drove its pins, and a request that a host reset has cut
  logic host_reset_held = 1'b0;
  logic host_reset_recent;
  logic cut = 1'b0;
  logic cut_now;

  assign host_reset_recent = host_reset_held | !host_rst_n;
  assign cut_now = cut | (!first & past_host_rst_n & !host_rst_n & host_req);

  always_ff @(posedge step) begin
    if (host_turn) begin
      host_reset_held <= !host_rst_n;
    end else begin
      host_reset_held <= host_reset_recent;
    end
    cut <= cut_now & host_req;
  end

  // Ports: the host pins are timed on host_clk, so they change only just after its rising edge
  always_comb begin
    if (!first & !host_turn) begin
      assume (host_req == past_req);
      assume (host_write == past_write);
      assume (host_addr == past_addr);
      assume (host_wdata == past_wdata);
    end
  end

  // Handshake, steps 1 and 3: the request and its command hold until the host has seen host_ack high
  always_comb begin
    if (host_turn & past_req & !past_ack & !cut_now) begin
      assume (host_req);
      assume (host_write == past_write);
      assume (host_addr == past_addr);
      if (past_write) begin
        assume (host_wdata == past_wdata);
      end
    end
  end

  // Handshake: the next request only once the host has seen host_ack low
  always_comb begin
    if (host_turn & !past_req & host_req) begin
      assume (!past_ack);
    end
  end

  // Host reset during a transfer: the host drives host_req low after the host reset
  always_comb begin
    if (host_turn & cut_now & !host_reset_recent) begin
      assume (!host_req);
    end
  end

  // Register map, Access while halted: a lane register or bank word changes only by a write or a step
  // lane_rdata may change only when a write or a read of another register goes down the lane bus, while the
  // engine runs, or in a model reset.
  logic [15:0] lane_read_address = 16'd0;
  logic [15:0] lane_location;
  logic        lane_change;

  assign lane_location = {lane_bank, lane_target, lane_select, lane_address};
  assign lane_change = lane_valid & (lane_write | (lane_location != lane_read_address));

  always_ff @(posedge step) begin
    if (clk & lane_valid & !lane_write) begin
      lane_read_address <= lane_location;
    end
  end

  always_comb begin
    if (!first & !lane_change & !running & model_rst_n & rst_n) begin
      assume (lane_rdata == past_lane_rdata);
    end
  end

  // Keep the write bit of the transfer that host_ack acknowledges, held by the host until then
  logic ack_write = 1'b0;
  logic ack_rise;
  logic ack_read;

  assign ack_rise = !first & host_ack_original & !past_ack;
  assign ack_read = host_ack_original & !(ack_rise ? host_write : ack_write);

  always_ff @(posedge step) begin
    if (ack_rise) begin
      ack_write <= host_write;
    end
  end

  // Follow the loads of read_data
  // A load repeats the last one when it reads the same address by the same path, with no write performed, no
  // other lane register read, no step run and no model reset since that load.
  logic        read_load;
  logic [31:0] read_value;
  logic        repeat_clean = 1'b0;
  logic [15:0] repeat_address = 16'd0;
  logic        repeat_lane = 1'b0;
  logic        repeated_load;
  logic        read_window;

  assign read_load = clk & u_access_unit.read_load;
  assign read_value = readback_enable ? lane_rdata : u_access_unit.local_rdata;
  assign repeated_load = repeat_clean & (u_access_unit.address == repeat_address) & (readback_enable == repeat_lane);
  assign read_window = (host_ack_original | (host_clk & u_host_port.finish)) & !command_original[48];

  always_ff @(posedge step) begin
    if (!model_rst_n | running | lane_change | (clk & u_access_unit.execute & u_access_unit.write)) begin
      repeat_clean <= 1'b0;
    end else if (read_load) begin
      repeat_clean <= 1'b1;
      repeat_address <= u_access_unit.address;
      repeat_lane <= readback_enable;
    end
  end

  // Lemma on the handshake: from the finish of a read until host_ack falls, every load of read_data repeats
  // the last one
  // The repeat task proves it and the prove task assumes it.
`ifdef CHECK_REPEAT
  always_comb begin
    if (!first & read_window & read_load) begin
      assert (repeated_load);
    end
  end
`elsif USE_LEMMAS
  always_comb begin
    if (!first & read_window & read_load) begin
      assume (repeated_load);
    end
  end
`endif

  // Lemma on the model side: a load that repeats the last one loads the value that read_data holds
  // The value task proves it and the prove task assumes it.
`ifdef CHECK_VALUE
  always_comb begin
    if (!first & read_load & repeated_load) begin
      assert (read_value == read_data);
    end
  end
`elsif USE_LEMMAS
  always_comb begin
    if (!first & read_load & repeated_load) begin
      assume (read_value == read_data);
    end
  end
`endif

  // Note the first command, before which the model side never samples one
  logic command_loaded = 1'b0;

  always_ff @(posedge step) begin
    if (request_original) begin
      command_loaded <= 1'b1;
    end
  end

  // Compare what each host side sends the model side, and what the host sees
  // Handshake: host_rdata is defined only while host_ack is high at the end of a read.
`ifdef CHECK_MITER
  always_comb begin
    if (!first) begin
      assert (request_mutant == request_original);
      if (command_loaded) begin
        assert (command_mutant == command_original);
      end
      assert (host_ack_mutant == host_ack_original);
      if (ack_read) begin
        assert (host_rdata_mutant == host_rdata_original);
      end
    end
  end
`endif

`ifdef COVER
  // Cover one read whose host_ack rises and falls with no reset after power-up
  logic powered = 1'b0;
  logic reset_again = 1'b0;
  logic read_acknowledged = 1'b0;

  always_ff @(posedge step) begin
    if (rst_n & host_rst_n) begin
      powered <= 1'b1;
    end
    if (powered & (!rst_n | !host_rst_n)) begin
      reset_again <= 1'b1;
    end
    if (ack_rise & !host_write) begin
      read_acknowledged <= 1'b1;
    end
  end

  always_comb begin
    cover (read_acknowledged & past_ack & !host_ack_original & !reset_again & rst_n & host_rst_n);
  end

  // Cover the mutant loading host_rdata during a read's acknowledge after the model side performed the
  // read again
  logic late_load;
  logic repeated = 1'b0;

  assign late_load = host_ack_mutant & ready_sync & done_sync & !command_mutant[48];

  always_ff @(posedge step) begin
    if (ack_read & done & !past_done) begin
      repeated <= 1'b1;
    end
  end

  always_comb begin
    cover (repeated & ack_read & host_clk & late_load);
  end

  // Cover a repeated load of read_data between the finish of a read and the fall of host_ack
  always_comb begin
    cover (read_window & read_load);
  end
`endif

endmodule
