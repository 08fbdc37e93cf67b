// Control testbench for quartzite_puc with behavioural lanes
`timescale 1ns/1ps

module tb_ctrl;

  import tb_ctrl_pkg::*;

  localparam int LATENCY = 20;
  localparam int GROUP_BEATS = 6144;
  localparam int STEADY = 256;
  localparam int CUT_LATE = 2;
  localparam int NEVER = 1 << 30;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [129:0] in_data = '0;
  logic         in_credit;
  logic         out_valid;
  logic [129:0] out_data;
  logic         out_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #0.5 clk = !clk;

  quartzite_puc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  bit real_lane;
  bit verbose;
  bit trace;

  // error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_number, message);
  endtask

  // edge count and reset edges
  int edge_number = 0;
  int watchdog_edges = 1_000_000;
  int first_high_edge = -1;
  int fall_edges = 0;
  bit in_reset = 1'b1;

  // stimulus and scoreboard
  // answer and east_stall act when the beat is sent: a new credit answer time from then on,
  // and no east credit for that many cycles
  typedef struct {
    logic [129:0] beat;
    int           pause;
    int           answer;
    int           east_stall;
  } stimulus_t;

  typedef struct {
    logic [129:0] beat;
    logic [129:0] source;
    int           sample_edge;
    bit           check_latency;
    bit           soak;
    bit           quiet;
    bit           cut_free;
    int           index;
    int           position;
    int           since;
  } expect_t;

  stimulus_t stimulus[$];
  expect_t   expected[$];

  // test knobs
  int  readout_extra_min = 0;
  int  readout_extra_max = 0;
  int  east_pause_percent = 0;
  bit  latency_checked = 1'b0;
  int  latency_beats = 0;
  int  pause_from[$];
  int  pause_to[$];
  int  late_beats = 0;
  int  latency_min = 1 << 30;
  int  latency_max = 0;
  int  beats_in = 0;
  int  beats_out = 0;

  // soak: beats sampled STEADY cycles after the last cut or pause leave at the due edge
  bit  soak_checked = 1'b0;
  int  disturbances_open = 0;
  int  quiet_from = 0;
  int  last_quiet_end = 0;
  int  cut_from = 0;
  int  last_cut = 0;
  int  answer_epoch = 0;
  bit  answer_pending = 1'b0;
  int  east_hold_until = 0;
  int  soak_exact = 0;
  int  soak_near = 0;
  int  soak_near_max = 0;

  // credit pattern while the readout waits for credits
  bit  pattern_checked = 1'b0;
  int  credit_breaks = 0;

  // group model in arrival order
  logic [23:0] model_pending_recip, model_group_recip;
  logic [3:0]  model_pending_k, model_group_k;
  logic [6:0]  model_pending_d, model_group_d;
  bit          model_open;
  int          model_index;

  task automatic model_reset();
    model_pending_recip = 24'hFF_FFFF;
    model_pending_k     = 4'd0;
    model_pending_d     = 7'd1;
    model_group_recip   = 24'hFF_FFFF;
    model_group_k       = 4'd0;
    model_group_d       = 7'd1;
    model_open          = 1'b0;
    model_index         = 0;
  endtask

  function automatic int leading_one(input int value);
    int position = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (value[bit_index])
        position = bit_index;
    return position;
  endfunction

  function automatic logic [129:0] model_beat(input logic [129:0] beat);
    logic [129:0] result;
    logic [1:0]   beat_type = beat[129:128];
    int           number;
    int           window;
    result = beat;
    if (beat_type == 2'd3) begin
      model_open = 1'b0;
      number = int'(beat[15:0]);
      window = int'(beat[46:40]);
      if (number != 0 && window >= 1 && window <= 64) begin
        model_pending_recip = beat[39:16];
        model_pending_k     = 4'(leading_one(number));
        model_pending_d     = 7'(window);
      end
      return result;
    end
    if (!model_open || beat_type == 2'd1) begin
      model_group_recip = model_pending_recip;
      model_group_k     = model_pending_k;
      model_group_d     = model_pending_d;
      model_index       = 0;
      model_open        = 1'b1;
    end
    for (int item = 0; item < 8; item++) begin
      logic [3:0] slot = 4'((8 * (model_index % 6) + item) / 3);
      logic [9:0] bin  = 10'(model_index / 6);
      result[16 * item +: 16] = real_lane ? 16'd0 :
        stub_rate(beat[16 * item +: 16], model_group_recip, model_group_k,
                  model_group_d, slot, bin);
    end
    model_index = (model_index + 1) % GROUP_BEATS;
    if (beat_type == 2'd2)
      model_open = 1'b0;
    return result;
  endfunction

  // stimulus builders
  function automatic logic [129:0] data_beat(input logic [1:0] beat_type);
    logic [129:0] beat;
    for (int item = 0; item < 8; item++)
      beat[16 * item +: 16] = ($urandom_range(0, 7) == 0) ? 16'd0 : 16'($urandom);
    beat[129:128] = beat_type;
    return beat;
  endfunction

  function automatic logic [129:0] config_beat(input int number, input int window);
    logic [129:0] beat = '0;
    int k = leading_one(number);
    longint recip = number == 0 ? 0 : ((longint'(1) << (25 + k)) / number + 1) / 2;
    if (recip > 24'hFF_FFFF)
      recip = 24'hFF_FFFF;
    beat[15:0]    = 16'(number);
    beat[39:16]   = 24'(recip);
    beat[46:40]   = 7'(window);
    beat[127:47]  = {$urandom, $urandom, $urandom} ;
    beat[129:128] = 2'd3;
    return beat;
  endfunction

  // From release 1.2 bit 127 of a forwarded configuration beat is the rejection flag.
  function automatic logic [129:0] forwarded_config(input logic [129:0] beat);
    logic [129:0] forwarded = beat;
    forwarded[127] = beat[15:0] == 16'd0 || beat[46:40] == 7'd0 || beat[46:40] > 7'd64;
    return forwarded;
  endfunction

  task automatic push_beat(input logic [129:0] beat, input int pause = 0, input int answer = 0,
                           input int east_stall = 0);
    stimulus_t entry;
    entry.beat       = beat;
    entry.pause      = pause;
    entry.answer     = answer;
    entry.east_stall = east_stall;
    stimulus.push_back(entry);
  endtask

  task automatic push_group(input int beats, input bit last_type2 = 1'b1, input bit first_type1 = 1'b1);
    for (int index = 0; index < beats; index++) begin
      logic [1:0] beat_type = 2'd0;
      if (index == 0 && first_type1)
        beat_type = 2'd1;
      else if (index == beats - 1 && last_type2)
        beat_type = 2'd2;
      push_beat(data_beat(beat_type));
    end
  endtask

  // west readout
  int credit_ready[$];
  int credit_epoch[$];
  int last_send_edge = -100;
  int credits_seen = 0;
  int beats_driven = 0;
  int beats_sampled = 0;
  int last_credit_edge = -100;
  int first_credit_edge = -1;
  int last_data_sample = 0;
  int send_edges[$];
  int readout_phase = -1;
  int readout_run = 0;
  int credit_edges[$];
  int sample_edges[$];

  // lanes' rate: event j + k no earlier than floor(8k/3) cycles after event j
  function automatic bit lanes_rate(ref int history[$], input int at);
    bit ok = 1'b1;
    for (int k = 1; k <= 3 && k <= history.size(); k++)
      if (at - history[history.size() - k] < (8 * k) / 3)
        ok = 1'b0;
    history.push_back(at);
    if (history.size() > 3)
      void'(history.pop_front());
    return ok;
  endfunction

  function automatic bit rate_allows(input int at);
    for (int k = 1; k <= 3 && k <= send_edges.size(); k++)
      if (at - send_edges[send_edges.size() - k] < (8 * k) / 3)
        return 1'b0;
    return 1'b1;
  endfunction

  // Beats sampled from shortly before a pause until 128 cycles after it may be late.
  function automatic bit in_pause(input int sample);
    for (int index = 0; index < pause_from.size(); index++)
      if (sample >= pause_from[index] && (index >= pause_to.size() || sample < pause_to[index]))
        return 1'b1;
    return 1'b0;
  endfunction

  // With a phase set, a run of beats keeps the gaps 2, 3, 3 in that phase.
  function automatic bit in_phase(input int at);
    int gap = at - last_send_edge;
    if (readout_phase < 0 || gap > 3)
      return 1'b1;
    return gap == ((((readout_run - 1) + 3 - readout_phase) % 3 == 0) ? 2 : 3);
  endfunction

  // A pause releases every beat in flight from the soak checks and a cut releases them from the
  // exact check. Beats sampled before STEADY cycles have passed since its end are released too.
  function automatic void pause_begins();
    disturbances_open++;
    foreach (expected[index])
      expected[index].quiet = 1'b0;
  endfunction

  function automatic void pause_ends(input int at);
    if (disturbances_open == 0)
      return;
    disturbances_open--;
    if (disturbances_open == 0) begin
      last_quiet_end = at;
      quiet_from     = at + STEADY;
    end
  endfunction

  function automatic void row_cut(input int at);
    last_cut = at;
    cut_from = at + STEADY;
    foreach (expected[index])
      expected[index].cut_free = 1'b0;
  endfunction

  // east peak detector
  int  granted = 0;
  bit  east_paused = 1'b0;
  bit  east_hold = 1'b0;
  int  last_out_edge = 0;
  int  items_entered = 0;
  int  data_beats_out = 0;
  int  group_starts[$];

  // fill levels reached
  int  max_fifo = 0, max_bypass = 0, max_token = 0, max_out = 0, max_pack = 0, drains = 0, behind_cycles = 0;

  always @(posedge clk) begin
    if (dut.u_in_port.fifo_count > max_fifo)    max_fifo   = dut.u_in_port.fifo_count;
    if (dut.u_out_port.bypass_count > max_bypass) max_bypass = dut.u_out_port.bypass_count;
    if (dut.u_out_port.token_count > max_token) max_token  = dut.u_out_port.token_count;
    if (dut.u_out_port.out_count > max_out)     max_out    = dut.u_out_port.out_count;
    if (dut.u_out_port.pack_count > max_pack)   max_pack   = dut.u_out_port.pack_count;
    if (dut.u_in_port.behind && !dut.u_in_port.rst_q) behind_cycles++;
    if (dut.u_flow.state_next == 2'd3 && dut.u_flow.state != 2'd3 && !dut.u_flow.rst_q)
      drains++;
  end

  // lane bus events
  int  event_number = 0;
  int  group_phase = 0;
  int  null_run = 0;
  int  null_runs[$];
  int  last_bin_edge = 0;
  int  drain_start = 0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (edge_number > watchdog_edges)
      $fatal(1, "FAIL: watchdog at edge %0d with %0d errors", edge_number, errors);

    // reset edges
    if (rst_n && in_reset) begin
      in_reset        = 1'b0;
      first_high_edge = edge_number;
      first_credit_edge = -1;
    end
    if (!rst_n)
      fall_edges++;

    // reset behaviour of the ports
    if (!rst_n && fall_edges >= 3 && (in_credit || out_valid))
      fail("in_credit or out_valid high two edges after rst_n fell");
    if (!in_reset && in_credit && first_credit_edge < 0) begin
      first_credit_edge = edge_number - 1;
      if (first_credit_edge - first_high_edge < 8)
        fail($sformatf("first in_credit at E%0d", first_credit_edge - first_high_edge));
    end

    // Both neighbours may still be in reset up to E2, so they drive junk there.
    if (!rst_n || in_reset || edge_number < first_high_edge + 2) begin
      in_valid   <= 1'($urandom_range(0, 1));
      in_data    <= data_beat(2'd1);
      out_credit <= 1'($urandom_range(0, 1));
      credit_ready.delete();
      credit_epoch.delete();
      send_edges.delete();
      credit_edges.delete();
      sample_edges.delete();
      granted        = 0;
      credits_seen   = 0;
      beats_driven   = 0;
      beats_sampled  = 0;
    end else begin
      // west link checks
      if (in_credit) begin
        if (last_credit_edge == edge_number - 2)
          fail("in_credit on consecutive edges");
        if (pattern_checked && stimulus.size() > credits_seen - beats_driven && credit_edges.size() != 0
            && (edge_number - 1 - credit_edges[credit_edges.size() - 1] > 3
                || (credit_edges.size() == 3 && edge_number - 1 - credit_edges[0] != 8))) begin
          credit_breaks++;
          fail($sformatf("in_credit %0d cycles after the one before and %0d after the one 3 before, with beats waiting",
                         edge_number - 1 - credit_edges[credit_edges.size() - 1],
                         edge_number - 1 - credit_edges[0]));
        end
        last_credit_edge = edge_number - 1;
        if (!lanes_rate(credit_edges, edge_number - 1))
          fail("in_credit faster than the lanes' rate");
        credits_seen++;
        credit_ready.push_back(edge_number + $urandom_range(readout_extra_min, readout_extra_max));
        credit_epoch.push_back(answer_epoch);
      end
      if (in_valid && !lanes_rate(sample_edges, edge_number - 1))
        fail("beat sampled faster than the lanes' rate");
      if (credits_seen - beats_sampled > 4)
        fail($sformatf("%0d credits outstanding", credits_seen - beats_sampled));
      beats_sampled = beats_driven;

      // west send
      in_valid <= 1'b0;
      if (credit_ready.size() != 0 && credit_ready[0] <= edge_number && stimulus.size() != 0
          && edge_number >= last_send_edge + 2 + stimulus[0].pause && rate_allows(edge_number)
          && in_phase(edge_number)) begin
        stimulus_t next;
        bit        cut;
        int        epoch;
        int        position;
        next = stimulus.pop_front();
        void'(credit_ready.pop_front());
        epoch = credit_epoch.pop_front();
        in_valid <= 1'b1;
        in_data  <= next.beat;
        readout_run = (edge_number - last_send_edge <= 3) ? readout_run + 1 : 1;
        last_send_edge = edge_number;
        send_edges.push_back(edge_number);
        if (send_edges.size() > 3)
          void'(send_edges.pop_front());
        beats_driven++;
        beats_in++;
        if (next.beat[129:128] != 2'd3)
          last_data_sample = edge_number + 1;

        // a group that ends inside a row cuts it
        cut = (next.beat[129:128] == 2'd2 && (!model_open || model_index % 6 != 5))
           || ((next.beat[129:128] == 2'd1 || next.beat[129:128] == 2'd3) && model_open && model_index % 6 != 0);
        position = next.beat[129:128] == 2'd3 ? -1
                 : (!model_open || next.beat[129:128] == 2'd1) ? 0 : model_index % 6;
        if (soak_checked) begin
          if (answer_pending && epoch == answer_epoch) begin
            answer_pending = 1'b0;
            pause_ends(edge_number + 1);
          end
          if (next.pause > 0)
            pause_ends(edge_number + 1);
          if (cut)
            row_cut(edge_number + 1);
        end

        begin
          expect_t entry;
          entry.beat          = model_beat(next.beat);
          entry.source        = next.beat;
          entry.sample_edge   = edge_number + 1;
          entry.check_latency = latency_checked;
          entry.soak          = soak_checked;
          entry.quiet         = disturbances_open == 0 && edge_number + 1 >= quiet_from;
          entry.cut_free      = edge_number + 1 >= cut_from;
          entry.index         = beats_in;
          entry.position      = position;
          entry.since         = edge_number + 1 - (last_cut > last_quiet_end ? last_cut : last_quiet_end);
          expected.push_back(entry);
        end

        // disturbances that begin with this beat; a stop begins once the beat before it is sent
        if (soak_checked) begin
          if (next.answer > 0) begin
            if (answer_pending)
              pause_ends(edge_number + 1);
            readout_extra_min = next.answer - 2;
            readout_extra_max = next.answer - 2;
            answer_epoch++;
            answer_pending = 1'b1;
            pause_begins();
          end
          if (next.east_stall > 0) begin
            if (edge_number < east_hold_until)
              pause_ends(edge_number);
            east_hold_until = edge_number + next.east_stall;
            pause_begins();
          end
          if (stimulus.size() != 0 && stimulus[0].pause > 0)
            pause_begins();
        end
      end
      if (soak_checked && edge_number == east_hold_until)
        pause_ends(edge_number);

      // east receive
      if (out_valid) begin
        beats_out++;
        last_out_edge = edge_number - 1;
        if (out_data[129:128] == 2'd1)
          group_starts.push_back(edge_number - 1);
        if (out_data[129:128] != 2'd3)
          data_beats_out++;
        granted--;
        if (granted < 0)
          fail("out_valid without a credit");
        if (expected.size() == 0) begin
          fail("output beat with nothing expected");
        end else begin
          expect_t head;
          int      latency;
          head    = expected.pop_front();
          latency = edge_number - 1 - head.sample_edge;
          if (out_data[129:128] != head.beat[129:128])
            fail($sformatf("type %0d, expected %0d", out_data[129:128], head.beat[129:128]));
          else if (head.beat[129:128] == 2'd3 && out_data[127] !== forwarded_config(head.beat)[127])
            fail($sformatf("rejection flag %b, expected %b (N %0d, d %0d, host bit 127 %b)", out_data[127],
                           forwarded_config(head.beat)[127], head.beat[15:0], head.beat[46:40], head.beat[127]));
          else if (head.beat[129:128] == 2'd3 && out_data != forwarded_config(head.beat))
            fail("configuration beat changed");
          else if (!real_lane && head.beat[129:128] != 2'd3 && out_data != head.beat)
            fail($sformatf("data %h, expected %h", out_data, head.beat));
          if (real_lane && head.beat[129:128] != 2'd3)
            for (int item = 0; item < 8; item++)
              if (head.source[16 * item +: 16] == 16'd0 && out_data[16 * item +: 16] != 16'd0)
                fail("nonzero rate for an empty bin");
          if (head.check_latency && in_pause(head.sample_edge)) begin
            head.check_latency = 1'b0;
            if (latency != LATENCY)
              late_beats++;
          end
          if (head.soak && latency < LATENCY)
            fail($sformatf("beat %0d left %0d cycles after it was sampled", head.index, latency));
          if (head.soak && head.quiet) begin
            string next_types;
            next_types = "";
            for (int ahead = 0; ahead < 3 && ahead < expected.size(); ahead++)
              next_types = {next_types, $sformatf(" %0d", expected[ahead].beat[129:128])};
            if (head.cut_free) begin
              soak_exact++;
              if (latency != LATENCY)
                fail($sformatf("beat %0d (type %0d, row position %0d, sampled at edge %0d, %0d cycles after the last cut or pause, next types%s) left after %0d cycles, not %0d",
                               head.index, head.beat[129:128], head.position, head.sample_edge, head.since,
                               next_types, latency, LATENCY));
            end else begin
              soak_near++;
              if (latency > soak_near_max)
                soak_near_max = latency;
              if (latency > LATENCY + CUT_LATE)
                fail($sformatf("beat %0d (type %0d, row position %0d, sampled at edge %0d) left after %0d cycles near a cut row, more than %0d",
                               head.index, head.beat[129:128], head.position, head.sample_edge, latency,
                               LATENCY + CUT_LATE));
            end
          end
          if (head.check_latency) begin
            latency_beats++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != LATENCY)
              fail($sformatf("latency %0d (beat %0d, type %0d, sampled at edge %0d)", latency, head.index,
                             head.beat[129:128], head.sample_edge));
          end
          if (verbose)
            $display("out edge %0d type %0d latency %0d", edge_number - 1, out_data[129:128], latency);
        end
      end

      // east credits, first one sampled at E8
      out_credit <= 1'b0;
      if ($urandom_range(0, 99) < east_pause_percent)
        east_paused = !east_paused;
      if (east_pause_percent == 0)
        east_paused = 1'b0;
      if (edge_number >= first_high_edge + 7 && granted < 15 && !east_paused && !east_hold
          && edge_number >= east_hold_until) begin
        out_credit <= 1'b1;
        granted++;
      end
    end

    if (trace && !in_reset)
      $display("edge %0d: in %b/%0d fifo %0d state %0d slot %0d first %b/%0d second %b/%0d pop %b adv %b item %b/%0d lanes %b fin %b | loop11 %b/%0d fresh %b pack %0d out %0d due %0d/%b send %b",
               edge_number, dut.u_in_port.port_valid, dut.u_in_port.port_type, dut.u_in_port.fifo_count,
               dut.u_flow.state, dut.u_flow.slot, dut.first_present, dut.first_type, dut.second_present, dut.second_type,
               dut.config_pop, dut.advance, dut.item_valid, dut.item_slot, dut.item_lanes, dut.item_finish,
               dut.loop11_valid[0], dut.loop11_slot[0], dut.u_out_port.fresh, dut.u_out_port.pack_count,
               dut.u_out_port.out_count, dut.u_out_port.due_count, dut.u_out_port.due_line[dut.u_out_port.DUE_STAGES-1], dut.u_out_port.send);

    // lane bus events: the bus loads at this edge when the flow's advance was high
    if (in_reset) begin
      items_entered  = 0;
      data_beats_out = 0;
    end
    if (!in_reset && dut.advance) begin
      event_number++;
      items_entered += $countones(dut.item_lanes);
      if (!dut.item_valid && null_run == 0)
        drain_start = edge_number - last_bin_edge;
      if (dut.item_valid) begin
        last_bin_edge = edge_number;
        if (null_run != 0)
          null_runs.push_back(null_run);
        null_run = 0;
        if (dut.item_opens)
          group_phase = (event_number - int'(dut.item_slot)) & 15;
        else if (((event_number - int'(dut.item_slot)) & 15) != group_phase)
          fail($sformatf("slot %0d off its ring phase", dut.item_slot));
      end else begin
        null_run++;
      end
    end

    // internal limits
    if (!in_reset) begin
      if (dut.u_in_port.fifo_count > 7)      fail("input FIFO overflow");
      if (dut.u_out_port.bypass_count > dut.u_out_port.BYPASS_DEPTH) fail("bypass queue overflow");
      if (dut.u_out_port.token_count > 16)   fail("token FIFO overflow");
      if (dut.u_out_port.out_count > 8)      fail("output FIFO overflow");
      if (dut.u_in_port.take && (dut.u_in_port.fifo_empty || dut.u_in_port.head_type == 2'd3))
        fail("bin taken with no data beat at the head");
      if (dut.u_out_port.pack_count > 4)     fail("pack queue overflow");
      if (dut.u_out_port.move_data && !dut.u_out_port.data_ready)
        fail("data token popped with no packed beat");
      for (int lane = 1; lane < 3; lane++)
        if ((dut.loop11_valid[lane] && !dut.loop11_valid[0])
            || (dut.loop11_valid[lane] && dut.loop11_slot[lane] != dut.loop11_slot[0]))
          fail("lanes out of step");
      if (dut.u_out_port.send && dut.u_out_port.due_count == 0 && !dut.u_out_port.due_line[dut.u_out_port.DUE_STAGES-1])
        fail("beat sent before it is due");
    end
  end

  // reset
  task automatic apply_reset(input int low_edges);
    #0.3;
    rst_n = 1'b0;
    in_reset = 1'b1;
    fall_edges = 0;
    stimulus.delete();
    expected.delete();
    model_reset();
    repeat (low_edges) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic wait_done(input string phase, input int limit);
    int start = edge_number;
    while (stimulus.size() != 0 || expected.size() != 0) begin
      @(posedge clk);
      if (edge_number - start > limit) begin
        fail($sformatf("%s timed out with %0d beats unsent and %0d missing",
                       phase, stimulus.size(), expected.size()));
        return;
      end
    end
    repeat (40) @(posedge clk);
    // Lanes whose items lie beyond a cut take nulls, so every data beat
    // puts exactly eight items into the lanes.
    if (items_entered != 8 * data_beats_out)
      fail($sformatf("%s: %0d items entered the lanes for %0d data beats", phase, items_entered, data_beats_out));
  endtask

  // phases
  task automatic phase_stream(input int extra);
    int errors_before = errors;
    int group_cycles;
    readout_extra_min = extra;
    readout_extra_max = extra;
    latency_checked = 1'b1;
    latency_beats = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    group_starts.delete();
    push_beat(config_beat(5, 10));
    push_group(GROUP_BEATS);
    push_group(GROUP_BEATS);
    push_beat(config_beat(300, 64));
    push_group(GROUP_BEATS);
    wait_done("stream", 60000);
    latency_checked = 1'b0;
    readout_extra_min = 0;
    readout_extra_max = 0;
    group_cycles = group_starts.size() >= 2 ? group_starts[1] - group_starts[0] : -1;
    if (group_cycles != 16384)
      fail($sformatf("back-to-back groups %0d cycles apart", group_cycles));
    $display("stream (credit answered in %0d cycles): %0d beats, latency %0d to %0d, back-to-back groups %0d cycles apart, %0d errors",
             extra + 2, latency_beats, latency_min, latency_max, group_cycles, errors - errors_before);
  endtask

  // A readout that stops at the end of a row leaves nothing behind; one that
  // stops inside a row leaves the beat whose last slot straddles.
  task automatic phase_drain();
    int errors_before = errors;
    int drain_cycles;
    push_beat(config_beat(1000, 33));
    push_group(102, 1'b0);
    null_runs.delete();
    null_run = 0;
    wait_done("drain start", 2000);
    drain_cycles = last_out_edge - last_data_sample;
    if (drain_cycles > 100)
      fail($sformatf("drain took %0d cycles", drain_cycles));
    repeat (200) @(posedge clk);
    if (drain_start != 65)
      fail($sformatf("drain began %0d cycles after the last slot", drain_start));
    if (null_runs.size() != 0 || null_run != 32)
      fail($sformatf("drain added %0d nulls in %0d runs", null_run, null_runs.size() + 1));
    push_group(96, 1'b1, 1'b0);
    wait_done("drain end", 2000);
    repeat (200) @(posedge clk);
    if (null_runs.size() != 1 || null_run != 32)
      fail($sformatf("%0d null runs in the group, gap added %0d nulls", null_runs.size(), null_run));

    push_group(101, 1'b0);
    begin
      int start = edge_number;
      while (stimulus.size() != 0 || expected.size() > 1) begin
        @(posedge clk);
        if (edge_number - start > 2000)
          break;
      end
    end
    drain_cycles = last_out_edge - last_data_sample;
    repeat (300) @(posedge clk);
    if (expected.size() != 1)
      fail($sformatf("%0d beats left after a stop inside a row, expected the straddling one", expected.size()));
    if (drain_cycles > 100)
      fail($sformatf("drain inside a row took %0d cycles", drain_cycles));
    push_group(97, 1'b1, 1'b0);
    wait_done("straddle drain end", 2000);
    $display("drain: last beat out %0d cycles after the last beat in, %0d errors",
             drain_cycles, errors - errors_before);
  endtask

  // Rows cut at a beat boundary: a first-of-group beat after a straddling
  // beat and after a row-aligned one, a last-of-group beat that straddles,
  // configuration beats after a straddling beat and after a row-aligned one,
  // and a lone last-of-group beat.
  task automatic phase_cuts();
    int errors_before = errors;
    logic [129:0] beat;
    latency_checked = 1'b1;
    latency_beats = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    push_group(4, 1'b0);
    push_group(5);
    push_group(3, 1'b0);
    push_group(8, 1'b0);
    push_beat(config_beat(777, 3));
    push_group(3, 1'b0, 1'b0);
    push_beat(config_beat(4000, 64));
    push_group(13, 1'b1, 1'b0);
    push_beat(data_beat(2'd2));
    push_group(7, 1'b0);
    push_beat(config_beat(12, 1));
    push_beat(config_beat(0, 5));
    push_group(20);

    // N = 1, the smallest count applied, with the host's bit 127 at 0 and at 1
    beat = config_beat(1, 1);
    beat[127] = 1'b0;
    push_beat(beat);
    push_group(6);
    beat = config_beat(1, 64);
    beat[127] = 1'b1;
    push_beat(beat);
    push_group(12);
    wait_done("cuts", 4000);
    latency_checked = 1'b0;
    $display("cuts: %0d beats, latency %0d to %0d, %0d errors",
             latency_beats, latency_min, latency_max, errors - errors_before);
  endtask

  // A pause of either link inside a full-rate group makes the beats in
  // flight late. Once both links have kept to the rule again for 128 cycles,
  // every beat sampled must have the fixed latency again.
  task automatic phase_recover(input int extra);
    int errors_before = errors;
    int resume;
    readout_extra_min = extra;
    readout_extra_max = extra;
    latency_checked = 1'b1;
    latency_beats = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    late_beats = 0;
    push_group(300, 1'b0);
    push_beat(data_beat(2'd0), 37);
    push_group(1200, 1'b1, 1'b0);
    while (stimulus.size() > 1201)
      @(posedge clk);
    pause_from.push_back(edge_number - 24);
    while (stimulus.size() > 1200)
      @(posedge clk);
    pause_to.push_back(edge_number + 128);
    while (stimulus.size() > 800)
      @(posedge clk);
    pause_from.push_back(edge_number - 24);
    east_hold = 1'b1;
    repeat (150) @(posedge clk);
    east_hold = 1'b0;
    pause_to.push_back(edge_number + 128);
    wait_done("recover", 8000);
    pause_from.delete();
    pause_to.delete();
    latency_checked = 1'b0;
    readout_extra_min = 0;
    readout_extra_max = 0;
    $display("recover (credit answered in %0d cycles): %0d late beats within 128 cycles of a pause, %0d beats after it with latency %0d to %0d, %0d errors",
             extra + 2, late_beats, latency_beats, latency_min, latency_max, errors - errors_before);
  endtask

  // Rows cut at a straddling beat by a first-of-group beat, with no
  // configuration between the groups, in each phase of the readout's
  // pattern. The cut slot costs the lanes a slot of nulls, and the lag must
  // stay within the spare cycle of the ledger.
  task automatic phase_cut_phases();
    int errors_before = errors;
    latency_checked = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      for (int stream = 0; stream < 2; stream++) begin
        int late_before = errors;
        repeat (80) @(posedge clk);
        latency_beats = 0;
        latency_min = 1 << 30;
        latency_max = 0;
        readout_phase = phase;
        push_beat(config_beat(100 + phase, 20));
        if (stream == 0) begin
          push_group(14);
        end else begin
          push_group(22);
          push_group(8, 1'b0);
        end
        push_group(40);
        wait_done("cut phases", 4000);
        $display("cut phases: phase %0d, stream %0d: %0d beats, latency %0d to %0d, %0d errors",
                 phase, stream, latency_beats, latency_min, latency_max, errors - late_before);
      end
    end
    readout_phase = -1;
    latency_checked = 1'b0;
  endtask

  task automatic phase_random(input int beats, input bit with_reset,
                              input int config_permille, input int east_percent);
    int errors_before = errors;
    int reset_at = with_reset ? beats / 2 : -1;
    readout_extra_max = 6;
    east_pause_percent = east_percent;
    for (int index = 0; index < beats; index++) begin
      int choice = $urandom_range(0, 999);
      int pause  = ($urandom_range(0, 19) == 0) ? $urandom_range(1, 80) : 0;
      logic [129:0] beat;
      if (choice < config_permille)
        beat = config_beat($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 65535),
                           $urandom_range(0, 70));
      else if (choice < config_permille + 6)
        beat = data_beat(2'd1);
      else if (choice < config_permille + 12)
        beat = data_beat(2'd2);
      else
        beat = data_beat(2'd0);
      // A group still open at the end may hold a straddling beat back.
      if (index == beats - 1)
        beat = data_beat(2'd2);
      push_beat(beat, pause);
      if (index == reset_at) begin
        while (stimulus.size() > beats / 4) @(posedge clk);
        apply_reset($urandom_range(2, 5));
        $display("random: reset at edge %0d", edge_number);
        readout_extra_max = 6;
      end
    end
    wait_done("random", 40 * beats + 2000);
    readout_extra_max = 0;
    east_pause_percent = 0;
    $display("random: %0d beats, %0d per mille configuration, %0d errors",
             beats, config_permille, errors - errors_before);
  endtask

  // Dense data and then configuration beats while the east link holds its
  // credits, to fill the token FIFO.
  task automatic phase_tokens();
    int errors_before = errors;
    int peak_before = max_token;
    max_token = 0;
    repeat (100) @(posedge clk);
    east_hold = 1'b1;
    repeat (40) @(posedge clk);
    push_group(21, 1'b0);
    for (int index = 0; index < 8; index++)
      push_beat(config_beat($urandom_range(1, 65535), $urandom_range(1, 64)));
    push_group(30, 1'b1, 1'b0);
    repeat (600) @(posedge clk);
    east_hold = 1'b0;
    wait_done("tokens", 4000);
    $display("tokens: peak %0d tokens, %0d errors", max_token, errors - errors_before);
    if (peak_before > max_token)
      max_token = peak_before;
  endtask

  // Whole-row groups with up to two configurations between them, for about `cycles` cycles at
  // the lanes' rate.
  task automatic push_rows(input int cycles);
    int rows = (cycles * 3 / 8 + 5) / 6;
    while (rows > 0) begin
      int group_rows = $urandom_range(1, rows < 40 ? rows : 40);
      repeat ($urandom_range(0, 2))
        push_beat(config_beat($urandom_range(1, 65535), $urandom_range(1, 64)));
      push_group(6 * group_rows);
      rows -= group_rows;
    end
  endtask

  // Each episode is one readout stop, east stall, change of the credit answer time or stream of
  // cut rows, then a stretch of whole rows at full rate. The stream runs on from one episode to
  // the next without a reset, and the lanes' catch-up gaps are not pauses.
  task automatic phase_soak(input int episodes);
    int errors_before = errors;
    int kinds[4] = '{0, 0, 0, 0};
    soak_checked = 1'b1;
    disturbances_open = 0;
    quiet_from = NEVER;
    cut_from = 0;
    soak_exact = 0;
    soak_near = 0;
    soak_near_max = 0;
    push_beat(config_beat(30000, 4), 0, $urandom_range(2, 8));
    push_rows(600);

    for (int episode = 0; episode < episodes; episode++) begin
      int kind = $urandom_range(0, 3);
      kinds[kind]++;
      if (kind < 3) begin
        int rows = $urandom_range(2, 12);
        int at = $urandom_range(0, 6 * rows - 1);
        for (int index = 0; index < 6 * rows; index++) begin
          logic [1:0] beat_type = index == 0 ? 2'd1 : index == 6 * rows - 1 ? 2'd2 : 2'd0;
          if (index != at)
            push_beat(data_beat(beat_type));
          else if (kind == 0)
            push_beat(data_beat(beat_type), $urandom_range(1, 200));
          else if (kind == 1)
            push_beat(data_beat(beat_type), 0, 0, $urandom_range(1, 300));
          else
            push_beat(data_beat(beat_type), 0, $urandom_range(2, 8));
        end
      end else begin
        // rows cut by a type 2, a type 1 or a configuration after positions 0 to 4, some
        // close together and some far apart
        repeat ($urandom_range(2, 5)) begin
          int rows = $urandom_range(0, 1) ? $urandom_range(0, 3) : $urandom_range(10, 60);
          int tail = $urandom_range(1, 5);
          case ($urandom_range(0, 2))
            0: push_group(6 * rows + tail);
            1: push_group(6 * rows + tail, 1'b0);
            default: begin
              push_group(6 * rows + tail, 1'b0);
              push_beat(config_beat($urandom_range(1, 65535), $urandom_range(1, 64)));
            end
          endcase
        end
      end
      push_rows($urandom_range(300, 1500));
    end

    wait_done("soak", 4000 * episodes + 4000);
    soak_checked = 1'b0;
    readout_extra_min = 0;
    readout_extra_max = 0;
    $display("soak: %0d episodes (%0d readout stops, %0d east stalls, %0d answer changes, %0d cut streams), %0d beats at the due edge, %0d near a cut up to %0d cycles, %0d errors",
             episodes, kinds[0], kinds[1], kinds[2], kinds[3], soak_exact, soak_near, soak_near_max,
             errors - errors_before);
  endtask

  // From reset with credits answered in 2 cycles: 10 rows, a row cut after each position, 20
  // rows, none to two configurations and the next group. The last rows are sampled more than
  // 256 cycles after the cut and must leave at the due edge although the group start needs the
  // lanes' spare cycle.
  task automatic phase_cut_lag();
    int errors_before = errors;
    soak_exact = 0;
    soak_near = 0;
    soak_near_max = 0;
    readout_extra_min = 0;
    readout_extra_max = 0;
    answer_pending = 1'b0;
    for (int cut = 1; cut <= 5; cut++)
      for (int configs = 0; configs <= 2; configs++) begin
        apply_reset(2);
        soak_checked = 1'b1;
        disturbances_open = 0;
        quiet_from = 0;
        cut_from = 0;
        last_cut = 0;
        last_quiet_end = 0;
        push_beat(config_beat(30000, 4));
        push_group(60);
        push_group(cut);
        push_group(120);
        repeat (configs) push_beat(config_beat(30000, 4));
        push_group(12);
        wait_done("cut lag", 2000);
        soak_checked = 1'b0;
      end
    $display("cut lag: %0d beats at the due edge, %0d near a cut up to %0d cycles, %0d errors", soak_exact, soak_near,
             soak_near_max, errors - errors_before);
  endtask

  // Runs of 1 to 16 configurations between groups of three rows, at every credit answer time,
  // each from reset so that every beat answers its credit at that time. One to three
  // configurations ahead of the first group start the run in each phase of the pattern.
  task automatic phase_config_runs();
    int errors_before = errors;
    int worst = 0;
    int peak_before = max_bypass;
    max_bypass = 0;
    for (int answer = 2; answer <= 8; answer++) begin
      string broken = "";
      for (int run = 1; run <= 16; run++) begin
        int failures = 0;
        for (int lead = 1; lead <= 3; lead++) begin
          int case_errors = errors;
          apply_reset(2);
          readout_extra_min = answer - 2;
          readout_extra_max = answer - 2;
          latency_checked = 1'b1;
          pattern_checked = 1'b1;
          latency_min = 1 << 30;
          latency_max = 0;
          repeat (lead) push_beat(config_beat($urandom_range(1, 65535), $urandom_range(1, 64)));
          push_group(18);
          repeat (run) push_beat(config_beat($urandom_range(1, 65535), $urandom_range(1, 64)));
          push_group(18);
          wait_done("configuration runs", 2000);
          if (latency_max > worst)
            worst = latency_max;
          if (errors != case_errors)
            failures++;
        end
        if (failures != 0)
          broken = {broken, $sformatf(" %0d", run)};
      end
      $display("configuration runs, credit answered in %0d cycles: %s", answer,
               broken == "" ? "every run of 1 to 16 in every phase at 20 cycles and 2, 3, 3 credits"
                            : {"broken at runs of", broken});
    end
    latency_checked = 1'b0;
    pattern_checked = 1'b0;
    readout_extra_min = 0;
    readout_extra_max = 0;
    $display("configuration runs: latency up to %0d, bypass queue peak %0d of %0d, %0d errors", worst, max_bypass,
             dut.u_out_port.BYPASS_DEPTH, errors - errors_before);
    if (peak_before > max_bypass)
      max_bypass = peak_before;
  endtask

  task automatic phase_wrap();
    int errors_before = errors;
    push_group(GROUP_BEATS + 40, 1'b0);
    push_beat(data_beat(2'd2));
    wait_done("wrap", 20000);
    $display("wrap: %0d errors", errors - errors_before);
  endtask

  initial begin
    string test_name;
    int    episodes;
    real_lane = $test$plusargs("real_lane");
    verbose   = $test$plusargs("verbose");
    trace     = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 400;
    if (test_name == "soak")
      watchdog_edges = 100_000 + 5000 * episodes;
    model_reset();
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;

    if (test_name == "all" || test_name == "stream") phase_stream(0);
    if (test_name == "all" || test_name == "drain")  phase_drain();
    if (test_name == "all" || test_name == "wrap")   phase_wrap();
    if (test_name == "all" || test_name == "cuts")   phase_cuts();
    if (test_name == "all" || test_name == "cut_phases") phase_cut_phases();
    if (test_name == "all" || test_name == "recover") begin
      phase_recover(0);
      phase_recover(6);
    end
    if (test_name == "all" || test_name == "tokens") phase_tokens();
    if (test_name == "all" || test_name == "random") phase_random(20000, 1'b1, 8, 4);
    if (test_name == "all" || test_name == "storm")  phase_random(20000, 1'b0, 400, 10);
    if (test_name == "all" || test_name == "cut_lag") phase_cut_lag();
    if (test_name == "all" || test_name == "config_runs") phase_config_runs();
    if (test_name == "all") phase_soak(12);
    if (test_name == "soak") phase_soak(episodes);
    // readout answering at the interface's 8-cycle limit
    if (test_name == "stream8") phase_stream(6);
    if (test_name == "smoke") begin
      latency_checked = 1'b1;
      push_beat(config_beat(5, 10));
      push_group(400);
      push_beat(config_beat(3000, 64));
      push_group(400);
      wait_done("smoke", 4000);
      $display("smoke: %0d data beats, latency %0d to %0d", latency_beats, latency_min, latency_max);
    end

    $display("in %0d beats, out %0d beats, first credit at E%0d, %0d errors",
             beats_in, beats_out, first_credit_edge - first_high_edge, errors);
    $display("peak fill: input FIFO %0d, bypass %0d, tokens %0d, pack %0d, output FIFO %0d; %0d drains, %0d catch-up cycles",
             max_fifo, max_bypass, max_token, max_pack, max_out, drains, behind_cycles);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
