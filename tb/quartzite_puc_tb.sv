// Top-level testbench of quartzite_puc

module quartzite_puc_tb;

  localparam int LANES = 3;
  localparam int PIXELS = 16 * LANES;
  localparam int ROW_BEATS = PIXELS / 8;
  localparam int GROUP_BINS = 1024;
  localparam int GROUP_BEATS = GROUP_BINS * ROW_BEATS;
  localparam int LATENCY = 20;
  localparam int STEADY_EDGES = 256;
  localparam int DRAIN_EDGES = 130;
  localparam int CUT_LATE_EDGES = 2;
  localparam int RESUME_EDGES = 3;
  localparam int WEST_OUTSTANDING = 4;
  localparam int EAST_CREDITS = 15;
  localparam int FIRST_CREDIT_EDGE = 8;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_EDGES = 4000;
  localparam int OUT_FIFO_BEATS = 8;
  localparam int PACK_BEATS = 4;
  localparam int RARE_WORDS = 1024;
  localparam int CONFIG_VECTORS = 4096;
  localparam int BREAK_AFTER = 200;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam int TYPE_DATA = 0;
  localparam int TYPE_FIRST = 1;
  localparam int TYPE_LAST = 2;
  localparam int TYPE_CONFIG = 3;

  localparam int BINS_SCENE = 0;
  localparam int BINS_RANDOM = 1;
  localparam int BINS_EDGE = 2;
  localparam int BINS_SATURATE = 3;
  localparam int BINS_SPARSE = 4;
  localparam int BINS_FULL = 5;

  localparam int PLAN_CONFIG = 0;
  localparam int PLAN_GROUP = 1;
  localparam int PLAN_SCENE = 2;

  localparam int PROFILE_KEEP = -1;
  localparam int PROFILE_STEADY = 0;
  localparam int PROFILE_JITTER = 1;
  localparam int PROFILE_SLOW = 2;
  localparam int PROFILE_HOARD = 3;
  localparam int PROFILE_NARROW = 4;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [129:0] in_data;
  wire in_credit;
  wire out_valid;
  wire [129:0] out_data;
  logic out_credit;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  quartzite_puc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "puc_rate_ref.svh"

  typedef struct {
    logic [129:0] data;
    logic [129:0] expected;
    int spacing;
    int east_stall;
    int readout_profile;
    int detector_profile;
    int index;
    int group;
    int position;
    longint sent_edge;
    bit settled;
    bit timed;
  } beat_t;

  // what a test asks for; the engine turns it into beats as the readout needs them
  typedef struct {
    int kind;
    int unsigned n;
    int unsigned recip;
    int d;
    int beats;
    int policy;
    bit closed;
    int first_kind;
    int spacing;
    int stall_at;
    int stall_edges;
    int readout_profile;
    int detector_profile;
    int host_flag;
  } plan_t;

  plan_t plans [$];
  int plan_done;
  beat_t send_queue [$];
  beat_t flight [$];

  // run settings
  string test_name;
  string break_name;
  int seed;
  real period_ns;
  int high_ps;
  int low_ps;
  int errors;
  bit hold_bus;
  bit stop_now;
  bit trace;
  longint edge_no;

  // reset state
  bit reset_low;
  bit armed;
  longint fall_edge;
  longint release_edge;
  longint readout_release;
  longint detector_release;
  longint detector_first_edge;
  bit garbage_in_reset;
  bit fall_pending;

  // readout
  bit beat_driven;
  longint credit_ready [$];
  longint readout_edges [3];
  int readout_phase;
  int readout_run;
  bit hoarding;
  longint hoard_since;
  int readout_extra_max;
  int readout_pause_pct;
  int readout_gap_pct;
  int readout_hoard;
  int readout_answer;
  bit break_done;

  // west port
  longint west_credits;
  longint west_beats;
  longint credit_edges [3];
  longint held_credits [$];
  longint beat_edges [3];
  int west_run;
  longint west_since;
  bit west_open;
  int west_position;
  bit west_starved;
  int west_waited;
  longint starved_gaps;
  longint cut_since;
  longint cuts;
  bit last_straddles;
  longint last_beat_edge;
  longint first_credit_edge;
  longint first_beat_edge;
  longint stretch_start;
  longint credit_breaks;
  longint credit_break_mark;
  string first_credit_break;

  // peak detector and east port
  bit credit_driven;
  longint east_credits;
  longint east_beats;
  longint east_beats_lag;
  longint east_credit_log [4];
  longint east_since;
  longint detector_granted;
  longint detector_drained;
  longint stall_until;
  longint last_east_zero;
  longint last_output_edge;
  int burst;
  int longest_burst;
  int detector_capacity;
  int detector_drain_pct;
  int detector_grant_pct;

  // results
  longint timed_beats;
  longint cut_beats;
  int cut_latency_max;
  longint timed_mark;
  longint out_mark;
  longint starved_mark;
  longint data_beats_out;
  longint beats_out;
  longint flag_beats [2][2];
  longint beats_in;
  int latency_min;
  int latency_max;
  bit drain_reported;
  longint group_first_out [0:15];
  int worst_drain;

  // reference model of the stream
  bit model_open;
  int model_position;
  int model_group;
  int stream_count;
  int unsigned pending_n;
  int unsigned pending_recip;
  int pending_k;
  int pending_d;
  int unsigned group_n;
  int unsigned group_recip;
  int group_k;
  int group_d;
  int unsigned window_sum [PIXELS];
  int unsigned history [PIXELS][64];

  // histogram scene
  int scene_peak [PIXELS];
  real scene_width [PIXELS];
  real scene_amplitude [PIXELS];
  real scene_background [PIXELS];

  longint unsigned random_state;

  // random numbers

  function automatic longint unsigned random64();
    longint unsigned z;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_unit();
    return real'(random64() >> 11) / 9007199254740992.0;
  endfunction

  function automatic logic [127:0] random_bits();
    return {random64(), random64()};
  endfunction

  // failures

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) $display("BENCH FAIL edge %0d: %s", edge_no, message);
  endfunction

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d edges=%0d beats_in=%0d beats_out=%0d data_out=%0d timed=%0d latency=%0d..%0d cuts=%0d after_cut=%0d latency_after_cut=..%0d starved_gaps=%0d errors=%0d",
             test_name, seed, edge_no, beats_in, beats_out, data_beats_out, timed_beats,
             latency_min, latency_max, cuts, cut_beats, cut_latency_max, starved_gaps, errors);
    $display("FLAGS configuration beats by host bit 127 and flag: host 0 accepted %0d, host 0 rejected %0d, host 1 accepted %0d, host 1 rejected %0d",
             flag_beats[0][0], flag_beats[0][1], flag_beats[1][0], flag_beats[1][1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // stream model

  function automatic void model_reset();
    model_open = 0;
    model_position = 0;
    model_group = 0;
    pending_n = 1;
    pending_recip = 32'(RECIP_MAX);
    pending_k = 0;
    pending_d = 1;
    group_n = 1;
    group_recip = 32'(RECIP_MAX);
    group_k = 0;
    group_d = 1;
    for (int p = 0; p < PIXELS; p++) begin
      window_sum[p] = 0;
      for (int b = 0; b < 64; b++) history[p][b] = 0;
    end
  endfunction

  function automatic beat_t new_beat(logic [129:0] data);
    beat_t beat;
    beat.data = data;
    beat.expected = data;
    beat.spacing = 0;
    beat.east_stall = 0;
    beat.readout_profile = PROFILE_KEEP;
    beat.detector_profile = PROFILE_KEEP;
    beat.index = stream_count;
    beat.group = model_group;
    beat.position = -1;
    beat.sent_edge = 0;
    beat.settled = 0;
    beat.timed = 0;
    stream_count = stream_count + 1;
    return beat;
  endfunction

  function automatic bit config_rejected(int unsigned n, int d);
    return n == 0 || d < 1 || d > 64;
  endfunction

  function automatic logic [129:0] forwarded_config(logic [129:0] data);
    logic [129:0] forwarded;
    forwarded = data;
    forwarded[127] = config_rejected(32'(data[15:0]), int'(data[46:40]));
    return forwarded;
  endfunction

  // The expected beat of every configuration comes from forwarded_config, so each run first
  // holds it against the model's forwarded beats in tests/cases/config_vectors.hex.
  function automatic void check_config_vectors();
    logic [263:0] vectors [0:CONFIG_VECTORS-1];
    logic [129:0] want;
    logic [129:0] got;
    int count;
    int rejected;
    for (int i = 0; i < CONFIG_VECTORS; i++) vectors[i] = '1;
    $readmemh("tests/cases/config_vectors.hex", vectors);
    count = 0;
    while (count < CONFIG_VECTORS && vectors[count][263:260] != 4'hE && vectors[count] != '1) count++;
    if (count >= CONFIG_VECTORS || vectors[count][263:260] != 4'hE || vectors[count][259:0] != 260'(count)) begin
      fail($sformatf("configuration vector file is truncated or has no end line after %0d vectors", count));
      return;
    end
    if (count < 1000) fail($sformatf("only %0d configuration vectors", count));

    rejected = 0;
    for (int i = 0; i < count; i++) begin
      want = vectors[i][129:0];
      got = forwarded_config(vectors[i][261:132]);
      rejected += int'(want[127]);
      if (vectors[i][263:262] != 2'b00 || vectors[i][131:130] != 2'b00 || vectors[i][261:260] != 2'(TYPE_CONFIG))
        fail($sformatf("configuration vector %0d is no configuration beat", i));
      else if (got !== want)
        fail($sformatf("configuration vector %0d (N %0d d %0d, host bit 127 %b): bench forwards %h, model %h", i,
                       vectors[i][147:132], vectors[i][178:172], vectors[i][259], got, want));
    end
    $display("configuration vectors checked %0d, %0d of them rejected by the model", count, rejected);
  endfunction

  // A configuration inside a group closes it after the data beat before it. From release 1.2
  // bit 127 leaves as the rejection flag, whatever the host sent in it (host_flag, or random
  // when negative).
  function automatic void push_config(int unsigned n, int unsigned recip, int d, int host_flag = -1);
    logic [129:0] data;
    beat_t beat;
    data[127:0] = random_bits();
    if (host_flag >= 0) data[127] = host_flag[0];
    data[15:0] = n[15:0];
    data[39:16] = recip[23:0];
    data[46:40] = d[6:0];
    data[129:128] = 2'(TYPE_CONFIG);
    if (n != 0 && d >= 1 && d <= 64) begin
      pending_n = n;
      pending_recip = recip;
      pending_k = leading_one(longint'(n));
      pending_d = d;
    end
    model_open = 0;
    beat = new_beat(data);
    beat.expected = forwarded_config(data);
    send_queue.push_back(beat);
  endfunction

  // position and N that the next data beat of this type will see
  function automatic int next_position(int kind);
    return (!model_open || kind == TYPE_FIRST) ? 0 : model_position;
  endfunction

  function automatic int unsigned next_n(int kind);
    return (!model_open || kind == TYPE_FIRST) ? pending_n : group_n;
  endfunction

  function automatic void push_data(int kind, logic [127:0] raw_bins);
    beat_t beat;
    logic [129:0] expected;
    int bin;
    int base;
    int pixel;
    int unsigned rate;
    int unsigned leaving;

    if (!model_open || kind == TYPE_FIRST) begin
      model_open = 1;
      model_position = 0;
      model_group = model_group + 1;
      group_n = pending_n;
      group_recip = pending_recip;
      group_k = pending_k;
      group_d = pending_d;
    end

    bin = model_position / ROW_BEATS;
    base = 8 * (model_position % ROW_BEATS);
    for (int j = 0; j < 8; j++) begin
      pixel = base + j;
      if (bin == 0) window_sum[pixel] = 0;
      rate = ref_rate(32'(raw_bins[16*j +: 16]), group_recip, group_k, window_sum[pixel]);
      leaving = (bin >= group_d) ? history[pixel][(bin - group_d) % 64] : 0;
      history[pixel][bin % 64] = rate;
      window_sum[pixel] = window_sum[pixel] + rate - leaving;
      expected[16*j +: 16] = rate[15:0];
    end
    expected[129:128] = kind[1:0];

    beat = new_beat({kind[1:0], raw_bins});
    beat.expected = expected;
    beat.position = model_position;
    send_queue.push_back(beat);

    // the group stays open at the wrap and its windows start again
    model_position = (model_position + 1) % GROUP_BEATS;
    if (kind == TYPE_LAST) model_open = 0;
  endfunction

  // a beat at this position of its row hands its last slot on to the next beat
  function automatic bit straddles(int position);
    return (8 * (position % ROW_BEATS) + 8) % LANES != 0;
  endfunction

  // bins

  function automatic void new_scene(int unsigned n, bit early);
    real level;
    for (int p = 0; p < PIXELS; p++) begin
      level = random_unit();
      scene_peak[p] = (early && p % 8 == 0) ? random_range(2, 60) : random_range(20, 1000);
      scene_width[p] = 0.7 + 4.0 * random_unit();
      scene_amplitude[p] = real'(n) * (0.01 + 1.2 * level * level);
      scene_background[p] = real'(n) * (0.0003 + 0.012 * random_unit());
    end
  endfunction

  function automatic int unsigned scene_bin(int pixel, int bin);
    real distance, mean, noise, value;
    distance = real'(bin - scene_peak[pixel]) / scene_width[pixel];
    mean = scene_background[pixel];
    if (distance > -8.0 && distance < 8.0)
      mean = mean + scene_amplitude[pixel] * $exp(-0.5 * distance * distance);
    noise = (random_unit() + random_unit() + random_unit() - 1.5) * 2.0;
    value = mean + noise * $sqrt(mean);
    if (value < 0.0) return 0;
    if (value > 65535.0) return 65535;
    return int'($floor(value + 0.5));
  endfunction

  // a bin that puts x just below or above one for the pixel's current window
  function automatic int unsigned edge_bin(int unsigned n, int unsigned window);
    real ceiling;
    int value;
    ceiling = real'(n) * $exp(-real'(window) / 16384.0);
    case (random_range(0, 9))
      0: value = 0;
      1: value = int'(n) + random_range(0, 3);
      2: value = 65535;
      3: value = int'($floor(ceiling)) + random_range(-2, 2);
      default: value = int'($floor(ceiling * (1.0 - $pow(2.0, -real'(random_range(0, 14)) - random_unit()))));
    endcase
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return value;
  endfunction

  function automatic logic [127:0] make_bins(int kind, int policy);
    logic [127:0] raw_bins;
    int position;
    int bin;
    int pixel;
    int unsigned n;
    int unsigned h;
    position = next_position(kind);
    bin = position / ROW_BEATS;
    n = next_n(kind);
    for (int j = 0; j < 8; j++) begin
      pixel = 8 * (position % ROW_BEATS) + j;
      case (policy)
        BINS_SCENE: h = scene_bin(pixel, bin);
        BINS_EDGE: h = edge_bin(n, (bin == 0) ? 0 : window_sum[pixel]);
        BINS_SATURATE: begin
          if (pixel % 4 == 0) h = (bin < 64) ? n : random_range(0, 8);
          else if (pixel % 4 == 1) h = (bin % 5 == 0) ? 0 : random_range(0, int'(n));
          else h = edge_bin(n, (bin == 0) ? 0 : window_sum[pixel]);
        end
        BINS_SPARSE: h = chance(70) ? 0 : random_range(0, (n > 16) ? int'(n / 16) : 1);
        BINS_FULL: h = chance(60) ? n : random_range(0, int'(n));
        default: begin
          case (random_range(0, 9))
            0: h = 0;
            1: h = random_range(0, 65535);
            2: h = random_range(0, int'(n));
            default: h = random_range(0, (n > 8) ? int'(n / 8) : 1);
          endcase
        end
      endcase
      if (h > 65535) h = 65535;
      raw_bins[16*j +: 16] = h[15:0];
    end
    return raw_bins;
  endfunction

  // plans

  function automatic plan_t new_plan(int kind);
    plan_t plan;
    plan.kind = kind;
    plan.n = 1;
    plan.recip = 0;
    plan.d = 1;
    plan.beats = 1;
    plan.policy = BINS_RANDOM;
    plan.closed = 1;
    plan.first_kind = TYPE_FIRST;
    plan.spacing = 0;
    plan.stall_at = -1;
    plan.stall_edges = 0;
    plan.readout_profile = PROFILE_KEEP;
    plan.detector_profile = PROFILE_KEEP;
    plan.host_flag = -1;
    return plan;
  endfunction

  function automatic void plan_raw_config(int unsigned n, int unsigned recip, int d, int host_flag = -1);
    plan_t plan;
    plan = new_plan(PLAN_CONFIG);
    plan.n = n;
    plan.recip = recip;
    plan.d = d;
    plan.host_flag = host_flag;
    plans.push_back(plan);
  endfunction

  function automatic void plan_config(int unsigned n, int d);
    plan_raw_config(n, host_recip(n), d);
  endfunction

  // data beats; the last is type 2 when closed
  function automatic void plan_group(int beats, int policy, bit closed = 1, int first_kind = TYPE_FIRST);
    plan_t plan;
    plan = new_plan(PLAN_GROUP);
    plan.beats = beats;
    plan.policy = policy;
    plan.closed = closed;
    plan.first_kind = first_kind;
    plans.push_back(plan);
  endfunction

  function automatic void plan_scene(int unsigned n, bit early = 0);
    plan_t plan;
    plan = new_plan(PLAN_SCENE);
    plan.n = n;
    plan.d = early;
    plans.push_back(plan);
  endfunction

  // settings of the last plan: its first beat waits `spacing` edges after the previous one
  function automatic void plan_spacing(int spacing);
    plans[plans.size() - 1].spacing = spacing;
  endfunction

  function automatic void plan_profiles(int readout_profile, int detector_profile);
    plans[plans.size() - 1].readout_profile = readout_profile;
    plans[plans.size() - 1].detector_profile = detector_profile;
  endfunction

  function automatic void plan_stall(int beat, int edges);
    plans[plans.size() - 1].stall_at = beat;
    plans[plans.size() - 1].stall_edges = edges;
  endfunction

  function automatic bit busy();
    return plans.size() > 0 || send_queue.size() > 0 || flight.size() > 0;
  endfunction

  function automatic void expand_plans();
    plan_t plan;
    int kind;
    int last;
    while (plans.size() > 0 && send_queue.size() < 32) begin
      plan = plans[0];
      if (plan.kind == PLAN_SCENE) begin
        new_scene(plan.n, plan.d != 0);
        void'(plans.pop_front());
        continue;
      end

      if (plan.kind == PLAN_CONFIG) begin
        push_config(plan.n, plan.recip, plan.d, plan.host_flag);
      end else begin
        kind = (plan_done == 0) ? plan.first_kind : TYPE_DATA;
        if (plan.closed && plan_done == plan.beats - 1) kind = TYPE_LAST;
        push_data(kind, make_bins(kind, plan.policy));
      end

      last = send_queue.size() - 1;
      if (plan_done == 0) begin
        send_queue[last].spacing = plan.spacing;
        send_queue[last].readout_profile = plan.readout_profile;
        send_queue[last].detector_profile = plan.detector_profile;
      end
      if (plan_done == plan.stall_at) send_queue[last].east_stall = plan.stall_edges;

      plan_done++;
      if (plan.kind == PLAN_CONFIG || plan_done == plan.beats) begin
        plan_done = 0;
        void'(plans.pop_front());
      end
    end
  endfunction

  // partner behaviour

  function automatic void set_readout(int profile);
    readout_extra_max = 0;
    readout_pause_pct = 0;
    readout_gap_pct = 0;
    readout_hoard = 0;
    case (profile)
      PROFILE_JITTER: begin
        readout_extra_max = 2;
        readout_pause_pct = 25;
        readout_gap_pct = 2;
      end
      PROFILE_SLOW: readout_extra_max = 6;
      PROFILE_HOARD: readout_hoard = WEST_OUTSTANDING;
      PROFILE_NARROW: readout_pause_pct = 10;
      default: ;
    endcase
  endfunction

  function automatic void set_detector(int profile);
    detector_capacity = EAST_CREDITS;
    detector_drain_pct = 100;
    detector_grant_pct = 100;
    case (profile)
      PROFILE_JITTER: begin
        detector_capacity = random_range(2, EAST_CREDITS);
        detector_drain_pct = random_range(30, 80);
        detector_grant_pct = random_range(40, 90);
      end
      PROFILE_SLOW: begin
        detector_capacity = 3;
        detector_drain_pct = 40;
      end
      PROFILE_HOARD: detector_capacity = 1;
      PROFILE_NARROW: detector_capacity = 2;
      default: ;
    endcase
  endfunction

  // A readout with a fixed answer time sends a beat exactly `edges` edges after each credit
  // that it registers (2 is the earliest), while it has beats to send and no saved credit.
  // 0 returns to answers of 2 edges plus the profile's random extra.
  function automatic void set_answer(int edges);
    readout_answer = edges;
  endfunction

  // edges from a credit to the beat that answers it, as the west port judges a pause
  function automatic int answer_edges();
    return (readout_answer > 0) ? readout_answer : 2;
  endfunction

  // beat j + k no earlier than floor(8k/3) edges after beat j
  function automatic int rule_edges(int k);
    return (8 * k) / 3;
  endfunction

  // gap after the n-th beat of a run at the lanes' rate in the readout's phase
  function automatic int phase_gap(int n);
    return ((n + 3 - readout_phase) % 3 == 0) ? 2 : 3;
  endfunction

  function automatic longint readout_earliest(bit break_rule);
    longint earliest;
    earliest = readout_edges[0] + rule_edges(1);
    for (int k = 2; k <= 3; k++)
      if (readout_edges[k - 1] + rule_edges(k) - ((break_rule && k == 3) ? 1 : 0) > earliest)
        earliest = readout_edges[k - 1] + rule_edges(k) - ((break_rule && k == 3) ? 1 : 0);
    return earliest;
  endfunction

  function automatic void send_beat(longint edge_at);
    beat_t beat;
    beat = send_queue.pop_front();
    foreach (credit_ready[i])
      if (credit_ready[i] <= edge_at) begin
        credit_ready.delete(i);
        break;
      end

    if (beat.readout_profile != PROFILE_KEEP) set_readout(beat.readout_profile);
    if (beat.detector_profile != PROFILE_KEEP) set_detector(beat.detector_profile);
    if (beat.east_stall > 0) stall_until = edge_at + beat.east_stall;

    readout_run = (edge_at - readout_edges[0] <= 3) ? readout_run + 1 : 1;
    readout_edges[2] = readout_edges[1];
    readout_edges[1] = readout_edges[0];
    readout_edges[0] = edge_at;

    beat.sent_edge = edge_at;
    flight.push_back(beat);
    in_valid = 1'b1;
    in_data = beat.data;
    beat_driven = 1;
  endfunction

  // The readout sends at the earliest edge that a credit and the pacing rule allow. With a
  // phase set it keeps gaps 2, 3, 3 in that phase once a run has started.
  function automatic void drive_readout(longint edge_at);
    bit ready;
    bit break_rule;
    bit running;
    int usable;
    usable = 0;
    foreach (credit_ready[i])
      if (credit_ready[i] <= edge_at) usable++;

    break_rule = !break_done && west_beats >= BREAK_AFTER;
    if (break_rule && break_name == "credit" && usable == 0) usable = -1;
    break_rule = break_rule && break_name == "pacing";
    ready = send_queue.size() > 0 && usable != 0 && edge_at >= readout_earliest(break_rule);
    running = edge_at - readout_edges[0] <= 3;
    if (ready && readout_phase >= 0 && running && !break_rule && edge_at != readout_edges[0] + phase_gap(readout_run - 1))
      ready = 0;
    if (ready && edge_at - readout_edges[0] < send_queue[0].spacing) ready = 0;
    if (ready && chance(readout_pause_pct)) ready = 0;
    if (ready && readout_gap_pct > 0 && chance(readout_gap_pct)) begin
      send_queue[0].spacing = int'(edge_at - readout_edges[0]) + random_range(8, 150);
      ready = 0;
    end
    if (readout_hoard > 0) begin
      if (usable == 0 && !hoarding) begin
        hoarding = 1;
        hoard_since = edge_at;
      end
      if (hoarding && (usable >= readout_hoard || edge_at - hoard_since > 40)) hoarding = 0;
      if (hoarding) ready = 0;
    end
    if (!ready) return;

    if (break_name == "credit" && usable < 0) break_done = 1;
    if (break_name == "pacing" && edge_at - readout_edges[2] < rule_edges(3)) break_done = 1;
    send_beat(edge_at);
  endfunction

  // peak detector: frees buffered beats and grants one credit per free entry
  function automatic void drive_detector(longint edge_at);
    if (detector_drained < east_beats_lag && chance(detector_drain_pct)) detector_drained++;
    if (edge_at < detector_first_edge || edge_at < stall_until) return;

    // a detector that is reset alone: it clears its credit state while the block keeps its
    // credits, and grants nothing for a while
    if (break_name == "east" && !break_done && west_beats >= BREAK_AFTER) begin
      break_done = 1;
      detector_granted = detector_drained;
      east_credits = east_beats;
      stall_until = edge_at + 2 * LATENCY;
      return;
    end

    if (detector_granted - detector_drained >= detector_capacity) return;
    if (!chance(detector_grant_pct)) return;
    out_credit = 1'b1;
    credit_driven = 1;
    detector_granted++;
  endfunction

  // checks at the ports

  // every beat in flight has been held up by a pause
  function automatic void break_chain();
    foreach (flight[i]) begin
      flight[i].settled = 0;
      flight[i].timed = 0;
    end
  endfunction

  // every beat in flight may wait for the lanes after a cut row
  function automatic void cut_chain();
    foreach (flight[i]) flight[i].timed = 0;
  endfunction

  function automatic void compare_beat(longint edge_at);
    beat_t beat;
    int kind;
    int latency;
    int bin;
    string detail;

    if (flight.size() == 0) begin
      fail($sformatf("output beat of type %0d with none expected", out_data[129:128]));
      return;
    end
    beat = flight.pop_front();
    kind = int'(beat.expected[129:128]);
    beats_out++;

    // rejection flag
    if (kind == TYPE_CONFIG && out_data[129:128] === 2'(TYPE_CONFIG)) begin
      flag_beats[beat.data[127]][beat.expected[127]]++;
      if (out_data[127] !== beat.expected[127])
        fail($sformatf("beat %0d (configuration N %0d d %0d, host bit 127 %b, in at edge %0d) left with flag %b, not %b",
                       beat.index, beat.data[15:0], beat.data[46:40], beat.data[127], beat.sent_edge, out_data[127],
                       beat.expected[127]));
    end

    if (out_data !== beat.expected) begin
      detail = "";
      if (kind != TYPE_CONFIG) begin
        bin = beat.position / ROW_BEATS;
        for (int j = 0; j < 8; j++)
          if (out_data[16*j +: 16] !== beat.expected[16*j +: 16])
            detail = {detail, $sformatf(" pixel %0d bin %0d h %0d: got %h want %h;", 8 * (beat.position % ROW_BEATS) + j,
                                        bin, beat.data[16*j +: 16], out_data[16*j +: 16], beat.expected[16*j +: 16])};
      end
      fail($sformatf("beat %0d (type %0d, group %0d, position %0d, in at edge %0d) differs: got %h want %h%s",
                     beat.index, kind, beat.group, beat.position, beat.sent_edge, out_data, beat.expected, detail));
    end

    latency = int'(edge_at - beat.sent_edge);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < LATENCY)
      fail($sformatf("beat %0d (type %0d, group %0d, position %0d, in at edge %0d) left %0d edges after it came, before its due edge",
                     beat.index, kind, beat.group, beat.position, beat.sent_edge, latency));
    if (beat.timed) begin
      timed_beats++;
      if (latency != LATENCY)
        fail($sformatf("beat %0d (type %0d, group %0d, position %0d, in at edge %0d) took %0d edges with neither link pausing, not %0d",
                       beat.index, kind, beat.group, beat.position, beat.sent_edge, latency, LATENCY));
    end else if (beat.settled) begin
      cut_beats++;
      if (latency > cut_latency_max) cut_latency_max = latency;
      if (latency > LATENCY + CUT_LATE_EDGES)
        fail($sformatf("beat %0d (type %0d, group %0d, position %0d, in at edge %0d) took %0d edges near a cut row with neither link pausing, more than %0d",
                       beat.index, kind, beat.group, beat.position, beat.sent_edge, latency, LATENCY + CUT_LATE_EDGES));
    end

    if (kind == TYPE_CONFIG) return;
    data_beats_out++;
    if (beat.position == 0 && beat.group < 16 && group_first_out[beat.group] == 0) group_first_out[beat.group] = edge_at;
  endfunction

  function automatic longint pacing_earliest();
    longint earliest;
    earliest = beat_edges[0] + rule_edges(1);
    for (int k = 2; k <= 3; k++)
      if (beat_edges[k - 1] + rule_edges(k) > earliest) earliest = beat_edges[k - 1] + rule_edges(k);
    return earliest;
  endfunction

  // West port assertions. A beat comes only on a held credit and within the pacing rule, and
  // beats sampled once both links have kept to the rule, with no row cut, for 256 edges get the
  // fixed latency.
  function automatic void west_beat(longint edge_at);
    int kind;
    int position;
    bit fresh;
    for (int k = 1; k <= 3; k++)
      if (edge_at - beat_edges[k - 1] < rule_edges(k))
        fail($sformatf("readout broke the pacing rule: a beat %0d edges after the one %0d before it, not %0d",
                       edge_at - beat_edges[k - 1], k, rule_edges(k)));
    // a credit registered at edge c can return a beat at edge c + 2 at the earliest
    if (west_credits - (credit_edges[0] == edge_at - 1 ? 1 : 0) - west_beats < 1) fail("in_valid without a credit held");
    west_beats++;
    beats_in++;
    if (held_credits.size() > 0) void'(held_credits.pop_front());
    if (stretch_start == NEVER) stretch_start = edge_at;

    // a run at the lanes' rate has gaps of 2 or 3 edges and 8 edges over three beats
    if (west_run > 0 && edge_at - beat_edges[0] <= 3 && (west_run < 3 || edge_at - beat_edges[2] == rule_edges(3))) begin
      west_run++;
    end else begin
      // a run that starts on an empty block with no group open has nothing to catch up
      fresh = west_run == 0 && !west_open && flight.size() == 1;
      if (fresh) west_since = edge_at - STEADY_EDGES;
      else if (!west_starved) west_since = edge_at;
      west_run = 1;
    end
    west_starved = 0;
    beat_edges[2] = beat_edges[1];
    beat_edges[1] = beat_edges[0];
    beat_edges[0] = edge_at;

    // a group that ends inside a row cuts it
    kind = int'(flight[flight.size() - 1].data[129:128]);
    position = flight[flight.size() - 1].position;
    if ((west_open && (kind == TYPE_FIRST || kind == TYPE_CONFIG) && west_position % ROW_BEATS != ROW_BEATS - 1)
        || (kind == TYPE_LAST && position % ROW_BEATS != ROW_BEATS - 1)) begin
      cut_since = edge_at;
      cuts++;
      cut_chain();
    end

    west_open = kind == TYPE_DATA || kind == TYPE_FIRST;
    if (kind != TYPE_CONFIG) west_position = position;
    last_straddles = west_open && straddles(position);
    last_beat_edge = edge_at;
    if (first_beat_edge == NEVER) first_beat_edge = edge_at;
    flight[flight.size() - 1].settled = edge_at - west_since >= STEADY_EDGES && edge_at - east_since >= STEADY_EDGES;
    flight[flight.size() - 1].timed = flight[flight.size() - 1].settled && edge_at - cut_since >= STEADY_EDGES;
  endfunction

  // The readout has paused once a beat of its run is overdue while it holds a credit that it
  // has had for its answer time. Inside a group that holds up every beat in flight, because a
  // straddling slot waits for the next beat. A readout without such a credit waits for the
  // block's catch-up and has not paused, as long as it sends within 3 edges of holding one again.
  function automatic void west_idle(longint edge_at);
    bit usable;
    usable = held_credits.size() > 0 && held_credits[0] <= edge_at - answer_edges();
    if (west_starved) begin
      if (usable && edge_at >= pacing_earliest()) west_waited++;
      if (west_waited < RESUME_EDGES) return;
      west_starved = 0;
    end else begin
      if (west_run == 0) return;
      if (edge_at < ((west_run >= 3) ? beat_edges[2] + rule_edges(3) : beat_edges[0] + 3)) return;
      west_run = 0;
      if (!usable) begin
        west_starved = 1;
        west_waited = 0;
        starved_gaps++;
        return;
      end
    end
    if (west_open) break_chain();
  endfunction

  function automatic void west_credit(longint edge_at);
    bit hungry;
    if (edge_at < release_edge + FIRST_CREDIT_EDGE)
      fail($sformatf("in_credit registered at E%0d, before E%0d", edge_at - release_edge, FIRST_CREDIT_EDGE));
    for (int k = 1; k <= 3; k++)
      if (edge_at - credit_edges[k - 1] < rule_edges(k))
        fail($sformatf("in_credit %0d edges after the one %0d before it, faster than the readout may send",
                       edge_at - credit_edges[k - 1], k));

    // Once a stretch has begun, credits must keep the 2, 3, 3 pattern while the readout has
    // more beats to send than credits.
    hungry = plans.size() > 0 || send_queue.size() > west_credits - west_beats;
    if (hungry && credit_edges[0] > stretch_start
        && (edge_at - credit_edges[0] > 3 || (credit_edges[2] > stretch_start && edge_at - credit_edges[2] != rule_edges(3)))) begin
      if (credit_breaks == credit_break_mark)
        first_credit_break = $sformatf("at edge %0d, %0d edges after the credit before and %0d after the one 3 before",
                                       edge_at, edge_at - credit_edges[0], edge_at - credit_edges[2]);
      credit_breaks++;
    end

    credit_edges[2] = credit_edges[1];
    credit_edges[1] = credit_edges[0];
    credit_edges[0] = edge_at;
    held_credits.push_back(edge_at);
    if (first_credit_edge == NEVER) first_credit_edge = edge_at;
    west_credits++;
    if (west_credits - west_beats > WEST_OUTSTANDING)
      fail($sformatf("%0d west credits outstanding", west_credits - west_beats));
    if (edge_at + 1 >= readout_release)
      credit_ready.push_back(edge_at + ((readout_answer > 0) ? readout_answer : 2 + random_range(0, readout_extra_max)));
  endfunction

  // East port assertions. A beat leaves only on a held credit, and the detector never grants
  // more than 15.
  function automatic void east_port(longint edge_at);
    // a beat due with no credit granted three edges back means that the detector paused
    if (flight.size() > 0 && flight[0].sent_edge + LATENCY <= edge_at && east_credit_log[(edge_at + 1) % 4] - east_beats < 1) begin
      east_since = edge_at;
      break_chain();
    end

    east_beats_lag = east_beats;
    if (out_valid) begin
      if ($isunknown(out_data)) fail("out_data unknown with out_valid");
      if (east_credits - east_beats < 1) fail("out_valid without a credit held");
      east_beats++;
      burst = (edge_at == last_output_edge + 1) ? burst + 1 : 1;
      if (burst > longest_burst) longest_burst = burst;
      last_output_edge = edge_at;
      compare_beat(edge_at);
    end
    if (credit_driven) east_credits++;
    if (east_credits - east_beats > EAST_CREDITS) fail("bench granted more than 15 east credits");
    east_credit_log[edge_at % 4] = east_credits;

    if (east_credits - east_beats == 0) last_east_zero = edge_at;
  endfunction

  function automatic void observe(longint edge_at);
    bit after_fall;

    if (trace)
      $display("edge %0d: in_valid %b type %0d in_credit %b out_valid %b type %0d out_credit %b west %0d east %0d flight %0d run %0d",
               edge_at, beat_driven, in_data[129:128], in_credit, out_valid, out_data[129:128], credit_driven,
               west_credits - west_beats, east_credits - east_beats, flight.size(), west_run);

    after_fall = armed && edge_at >= fall_edge + 2;
    if (after_fall && $isunknown({in_credit, out_valid})) fail("in_credit or out_valid unknown after reset");
    if (after_fall && (reset_low || edge_at < release_edge)) begin
      if (in_credit) fail("in_credit during reset");
      if (out_valid) fail("out_valid during reset");
    end
    if (!armed || reset_low || edge_at < release_edge) begin
      if (beat_driven) fail("bench readout sent a beat in reset");
      east_beats_lag = 0;
      return;
    end

    // west port
    if (beat_driven) west_beat(edge_at);
    else west_idle(edge_at);
    if (in_credit) west_credit(edge_at);

    east_port(edge_at);

    // every beat leaves within 130 edges of the last one while the east link flows, except a
    // last beat whose last slot waits for the next beat
    if (flight.size() > (last_straddles ? 1 : 0) && edge_at - last_beat_edge > DRAIN_EDGES
        && last_east_zero < last_beat_edge - 16 && !drain_reported) begin
      fail($sformatf("%0d beats still inside %0d edges after the last beat", flight.size(), DRAIN_EDGES));
      drain_reported = 1;
    end
    if (flight.size() <= (last_straddles ? 1 : 0) && last_output_edge >= last_beat_edge && last_east_zero < last_beat_edge - 16
        && last_output_edge - last_beat_edge > worst_drain && last_beat_edge > release_edge)
      worst_drain = int'(last_output_edge - last_beat_edge);

    if (flight.size() > 0 && edge_at - last_output_edge > STALL_EDGES && edge_at - last_beat_edge > STALL_EDGES) begin
      fail($sformatf("no output for %0d edges with %0d beats inside", STALL_EDGES, flight.size()));
      stop_now = 1;
    end
    if (send_queue.size() > 0 && edge_at - (last_beat_edge > release_edge ? last_beat_edge : release_edge) > STALL_EDGES) begin
      fail($sformatf("readout sent nothing for %0d edges with beats waiting", STALL_EDGES));
      stop_now = 1;
    end
  endfunction

  function automatic void drive(longint edge_at);
    longint unsigned junk;
    beat_driven = 0;
    credit_driven = 0;
    in_valid = 1'b0;
    out_credit = 1'b0;
    junk = random64();
    if (!hold_bus) in_data = {junk[1:0], random_bits()};

    if (reset_low) begin
      if (garbage_in_reset) begin
        in_valid = junk[2];
        out_credit = junk[3];
      end
      return;
    end
    if (edge_at >= readout_release) drive_readout(edge_at);
    if (edge_at >= detector_release) drive_detector(edge_at);
  endfunction

  // cycle and reset

  // Every check and both partners run here, once per cycle at the falling edge. The tests only
  // queue plans and wait, so Verilator inlines the heavy functions once.
  task automatic engine();
    forever begin
      @(posedge clk);
      edge_no++;
      @(negedge clk);
      observe(edge_no);
      expand_plans();
      drive(edge_no + 1);
      if (errors >= MAX_ERRORS || stop_now) finish_run();
    end
  endtask

  task automatic run_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  // until every planned beat has been sent and has come back
  task automatic run_until_idle(int limit = 100000);
    longint start;
    start = edge_no;
    do @(negedge clk);
    while (busy() && edge_no - start < limit);
    if (busy()) begin
      fail($sformatf("stream not finished after %0d edges", limit));
      finish_run();
    end
    run_edges(40);
  endtask

  function automatic void clear_links();
    plans.delete();
    plan_done = 0;
    send_queue.delete();
    flight.delete();
    credit_ready.delete();
    held_credits.delete();
    beat_driven = 0;
    credit_driven = 0;
    for (int k = 0; k < 3; k++) begin
      readout_edges[k] = -NEVER;
      credit_edges[k] = -NEVER;
      beat_edges[k] = -NEVER;
    end
    readout_run = 0;
    hoarding = 0;
    hoard_since = 0;
    west_credits = 0;
    west_beats = 0;
    west_run = 0;
    west_since = -NEVER;
    west_open = 0;
    west_position = 0;
    west_starved = 0;
    west_waited = 0;
    cut_since = -NEVER;
    last_straddles = 0;
    last_beat_edge = -NEVER;
    first_credit_edge = NEVER;
    first_beat_edge = NEVER;
    stretch_start = NEVER;
    east_credits = 0;
    east_beats = 0;
    east_beats_lag = 0;
    for (int i = 0; i < 4; i++) east_credit_log[i] = 0;
    east_since = -NEVER;
    detector_granted = 0;
    detector_drained = 0;
    stall_until = 0;
    last_east_zero = -NEVER;
    last_output_edge = -NEVER;
    burst = 0;
    longest_burst = 0;
    drain_reported = 0;
    model_reset();
  endfunction

  // rst_n falls at a random point of the next cycle; both partners reset with it
  task automatic assert_reset();
    int offset_ps;
    offset_ps = random_range(5, low_ps + high_ps - 5);
    if (offset_ps > low_ps - 5 && offset_ps < low_ps + 5) offset_ps = low_ps + 5;
    fall_pending = 1;
    fork
      begin
        #(real'(offset_ps) / 1000.0);
        reset_fall();
      end
    join_none
  endtask

  function automatic void reset_fall();
    fall_pending = 0;
    rst_n = 1'b0;
    reset_low = 1;
    armed = 1;
    fall_edge = edge_no;
    release_edge = NEVER;
    readout_release = NEVER;
    detector_release = NEVER;
    in_valid = 1'b0;
    out_credit = 1'b0;
    clear_links();
  endfunction

  // low for exactly `edges` rising edges, released in the low phase before the next one
  task automatic release_reset(int edges, int readout_after, int detector_after, int first_credit);
    while (fall_pending || edge_no < fall_edge + edges) @(negedge clk);
    #(real'(random_range(5, low_ps - 5)) / 1000.0);
    rst_n = 1'b1;
    reset_low = 0;
    garbage_in_reset = 0;
    in_valid = 1'b0;
    out_credit = 1'b0;
    release_edge = edge_no + 1;
    readout_release = release_edge + readout_after;
    detector_release = release_edge + detector_after;
    detector_first_edge = release_edge + first_credit;
  endtask

  // tests

  function automatic void mark_stretch();
    timed_mark = timed_beats;
    out_mark = beats_out;
    starved_mark = starved_gaps;
    stretch_start = NEVER;
    credit_break_mark = credit_breaks;
  endfunction

  // Every beat since the mark must have met the fixed latency with neither link pausing and no
  // row cut, and the block must not have held credits back or left the 2, 3, 3 pattern.
  function automatic void check_all_timed(string what);
    $display("%s: %0d of %0d beats at the fixed latency", what, timed_beats - timed_mark, beats_out - out_mark);
    if (beats_out == out_mark) fail($sformatf("%s: no beat came out", what));
    if (timed_beats - timed_mark != beats_out - out_mark)
      fail($sformatf("%s: only %0d of %0d beats met a stream with neither link pausing and no row cut", what,
                     timed_beats - timed_mark, beats_out - out_mark));
    if (starved_gaps != starved_mark)
      fail($sformatf("%s: the readout waited %0d times for a credit held back", what, starved_gaps - starved_mark));
    if (credit_breaks != credit_break_mark)
      fail($sformatf("%s: in_credit left the 2, 3, 3 pattern %0d times with beats waiting, first %s", what,
                     credit_breaks - credit_break_mark, first_credit_break));
  endfunction

  // at least `expected` beats since the mark must have met the fixed latency
  function automatic void check_some_timed(string what, int expected);
    $display("%s: %0d of %0d beats at the fixed latency, at least %0d expected", what, timed_beats - timed_mark,
             beats_out - out_mark, expected);
    if (timed_beats - timed_mark < expected)
      fail($sformatf("%s: only %0d beats at the fixed latency, at least %0d expected", what, timed_beats - timed_mark,
                     expected));
  endfunction

  task automatic test_vectors();
    logic [87:0] vectors [0:8191];
    int count;
    int checked;
    int unsigned want, got;
    for (int i = 0; i < 8192; i++) vectors[i] = '1;
    $readmemh("tests/cases/rate_vectors.hex", vectors);
    count = 0;
    while (count < 8192 && vectors[count][47:40] != 8'hFE && vectors[count] != '1) count++;
    if (count >= 8192 || vectors[count][47:40] != 8'hFE) fail("rate vector file has no end line");
    else if ({vectors[count][71:48], vectors[count][87:72]} != 40'(count))
      fail($sformatf("rate vector file holds %0d vectors, end line says %0d", count,
                     {vectors[count][71:48], vectors[count][87:72]}));
    if (count < 1000) fail($sformatf("only %0d rate vectors", count));
    checked = 0;
    for (int i = 0; i < count; i++) begin
      want = 32'(vectors[i][15:0]);
      got = ref_rate(32'(vectors[i][87:72]), 32'(vectors[i][71:48]), int'(vectors[i][47:40]), 32'(vectors[i][39:16]));
      if (got != want)
        fail($sformatf("vector %0d: h %0d R %0d k %0d S %0d gives r %h, model %h", i, vectors[i][87:72],
                       vectors[i][71:48], vectors[i][47:40], vectors[i][39:16], got, want));
      checked++;
    end
    $display("rate vectors checked %0d", checked);
    plan_group(16, BINS_RANDOM);
    run_until_idle();
  endtask

  // Both groups run back to back with no configuration beat between them, because that beat
  // would take a place in the pattern and move the second group by up to 3 cycles.
  task automatic test_workload();
    hold_bus = 1;
    plan_config(2000, 24);
    plan_scene(2000);
    plan_group(GROUP_BEATS, BINS_SCENE);
    plan_scene(2000);
    plan_group(GROUP_BEATS, BINS_SCENE);
    run_until_idle();
    check_all_timed("workload");
    if (data_beats_out != 2 * GROUP_BEATS) fail($sformatf("%0d data beats out, not %0d", data_beats_out, 2 * GROUP_BEATS));
    if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));
    $display("FIGURE group_cycles %0d", group_first_out[2] - group_first_out[1]);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // The readout at the lanes' rate in each phase of the 3-beat pattern, starting on an idle
  // block with the credits that it saved. Every group is whole rows, and group boundaries of
  // every kind and configurations between groups come in the one stream.
  task automatic test_phases();
    int planned;
    int pad;
    for (int phase = 0; phase < 3; phase++) begin
      run_edges(60);
      if (west_credits - west_beats != WEST_OUTSTANDING)
        fail($sformatf("readout holds %0d credits after an idle stretch, not %0d", west_credits - west_beats,
                       WEST_OUTSTANDING));
      mark_stretch();
      readout_phase = phase;
      plan_config(random_range(1, 65535), random_range(1, 64));
      plan_group(ROW_BEATS * 20, BINS_RANDOM);
      plan_config(random_range(1, 65535), random_range(1, 64));
      plan_config(random_range(1, 65535), random_range(1, 64));

      // left open at a row end and closed by the next type 1, then a type 0 opening a group
      plan_group(ROW_BEATS * 12, BINS_EDGE, 0);
      plan_group(ROW_BEATS * 3, BINS_RANDOM);
      plan_group(ROW_BEATS * (4 + phase), BINS_RANDOM, 0, TYPE_DATA);

      // closed by a configuration at a row end, then one-row groups back to back
      plan_config(random_range(1, 65535), random_range(1, 64));
      plan_group(ROW_BEATS * 4, BINS_SPARSE);
      plan_group(ROW_BEATS, BINS_RANDOM);
      plan_group(ROW_BEATS, BINS_EDGE);
      run_until_idle();
      check_all_timed($sformatf("phase %0d", phase));
    end
    readout_phase = -1;

    // Runs of configurations between groups, from reset with every credit answered a fixed
    // time after it. A configuration waits in the bypass queue until the data beat ahead of it
    // has left the lanes, about 18 edges, so long runs fill that queue.
    set_answer(8);
    assert_reset();
    release_reset(2, 0, 0, FIRST_CREDIT_EDGE);
    mark_stretch();
    plan_config(random_range(1, 65535), random_range(1, 64));
    plan_group(ROW_BEATS * 20, BINS_RANDOM);
    repeat (5) plan_config(random_range(1, 65535), random_range(1, 64));
    plan_group(ROW_BEATS * 20, BINS_RANDOM);
    run_until_idle();
    check_all_timed("five configurations between groups, answer 8");

    // Every run length at every answer time, each run starting once in each phase of the
    // pattern. A group of one row after one or two configurations moves the next run there.
    for (int answer = 2; answer <= 8; answer++) begin
      set_answer(answer);
      assert_reset();
      release_reset(2, 0, 0, FIRST_CREDIT_EDGE);
      mark_stretch();
      plan_config(random_range(1, 65535), random_range(1, 64));
      plan_group(ROW_BEATS * 3, BINS_RANDOM);
      planned = 1 + ROW_BEATS * 3;
      for (int phase = 0; phase < 3; phase++)
        for (int run = 1; run <= 16; run++) begin
          pad = (phase - planned % 3 + 3) % 3;
          if (pad > 0) begin
            repeat (pad) plan_config(random_range(1, 65535), random_range(1, 64));
            plan_group(ROW_BEATS, BINS_RANDOM);
            planned += pad + ROW_BEATS;
          end
          repeat (run) plan_config(random_range(1, 65535), random_range(1, 64));
          plan_group(ROW_BEATS * 3, BINS_RANDOM);
          planned += run + ROW_BEATS * 3;
        end
      run_until_idle();
      check_all_timed($sformatf("configuration runs of 1 to 16, answer %0d", answer));
    end
    set_answer(0);
  endtask

  // Rows cut at every kind of group end in each phase, then whole rows with neither link
  // pausing. Every beat is checked against the stream and never before its due edge, and the
  // beats sampled 256 edges after the last cut must have the fixed latency again.
  task automatic test_cuts();
    int tail;
    int late;
    for (int phase = 0; phase < 3; phase++) begin
      for (int stream = 0; stream < 5; stream++) begin
        run_edges(60);
        mark_stretch();
        readout_phase = phase;
        plan_config(random_range(1, 65535), random_range(1, 64));
        case (stream)
          // type 2 after positions 1 and 3
          0: begin
            plan_group(ROW_BEATS * 2 + 2, BINS_RANDOM);
            plan_group(40, BINS_RANDOM);
          end
          // type 1 after position 4
          1: begin
            plan_group(ROW_BEATS * 2 + 5, BINS_RANDOM, 0);
            plan_group(40, BINS_RANDOM);
          end
          // a lone type 2, then a configuration after position 3
          2: begin
            plan_group(ROW_BEATS * 3 + 4, BINS_RANDOM);
            plan_group(1, BINS_RANDOM, 1, TYPE_LAST);
            plan_group(10, BINS_RANDOM, 0, TYPE_DATA);
          end
          // two cuts at straddling beats close together
          3: begin
            plan_group(ROW_BEATS * 3 + 4, BINS_RANDOM);
            plan_group(8, BINS_RANDOM, 0);
            plan_group(24, BINS_RANDOM);
          end
          // long groups cut in every phase, a type 1 mid-row and configurations between them
          default: begin
            plan_group(ROW_BEATS * 20 + 2 * phase + 1, BINS_RANDOM);
            plan_config(random_range(1, 65535), random_range(1, 64));
            plan_config(random_range(1, 65535), random_range(1, 64));
            plan_group(ROW_BEATS * 12 + 2 + phase, BINS_EDGE);
            plan_group(ROW_BEATS * 3 + 4, BINS_RANDOM);
            plan_config(random_range(1, 65535), random_range(1, 64));
            plan_group(8 + phase, BINS_RANDOM, 0);
            plan_group(ROW_BEATS * 4 + 1, BINS_SPARSE);
          end
        endcase

        tail = ROW_BEATS * 50;
        plan_config(random_range(1, 65535), random_range(1, 64));
        plan_group(tail, BINS_RANDOM);
        run_until_idle();
        late = STEADY_EDGES * 3 / 8 + 2;
        check_some_timed($sformatf("cuts, phase %0d, stream %0d", phase, stream), tail - late);
      end
    end
    readout_phase = -1;

    // A row cut after each position, 20 whole rows, then none to two configurations and the
    // next group, from reset with every credit answered 2 edges after it. The last rows are
    // sampled more than 256 edges after the cut, so they and the next group must leave at the
    // due edge although the group start needs the lanes' spare cycle.
    set_answer(2);
    late = STEADY_EDGES * 3 / 8 + 2;
    for (int cut = 1; cut < ROW_BEATS; cut++)
      for (int configs = 0; configs <= 2; configs++) begin
        assert_reset();
        release_reset(2, 0, 0, FIRST_CREDIT_EDGE);
        mark_stretch();
        plan_config(30000, 4);
        plan_group(ROW_BEATS * 10, BINS_RANDOM);
        plan_group(cut, BINS_RANDOM);
        plan_group(ROW_BEATS * 20, BINS_RANDOM);
        repeat (configs) plan_config(30000, 4);
        plan_group(ROW_BEATS * 2, BINS_RANDOM);
        run_until_idle();
        check_some_timed($sformatf("cut after position %0d, %0d configurations before the next group", cut - 1, configs),
                         ROW_BEATS * 22 + configs - late);
      end

    // A cut row, 56 whole rows, then four cuts close together with credits answered in 7
    // edges. The beats around the later cuts may leave at most 2 edges late.
    set_answer(7);
    assert_reset();
    release_reset(2, 0, 0, FIRST_CREDIT_EDGE);
    mark_stretch();
    plan_config(30000, 4);
    plan_group(ROW_BEATS * 10 + 2, BINS_RANDOM, 0);
    plan_group(ROW_BEATS * 56 + 5, BINS_RANDOM, 0);
    plan_group(ROW_BEATS * 3 + 5, BINS_RANDOM);
    plan_group(1, BINS_RANDOM, 0);
    plan_group(8, BINS_RANDOM, 0);
    plan_config(30000, 4);
    plan_group(ROW_BEATS * 20, BINS_RANDOM);
    run_until_idle();
    check_some_timed("four cuts after 56 rows", ROW_BEATS * 20 - late);
    set_answer(0);
  endtask

  // Stretches with random pauses on either link and groups of any length alternate with steady
  // stretches of whole rows. Beats sampled once both links have kept to the rule, with no row
  // cut, for 256 edges must have the fixed latency.
  task automatic test_pauses();
    int profile;
    int beats;
    int expected;
    int unsigned n;
    expected = 0;
    for (int g = 0; g < 30; g++) begin
      profile = (g % 3 == 2) ? PROFILE_STEADY : random_range(1, 4);
      n = random_range(1, 65535);
      if (random_range(0, 2) == 0) n = random_range(1, 64);

      if (profile == PROFILE_STEADY) begin
        plan_config(n, random_range(1, 64));
        plan_profiles(PROFILE_STEADY, PROFILE_STEADY);
        beats = ROW_BEATS * random_range(30, 70);
        plan_group(beats, chance(50) ? BINS_RANDOM : BINS_SPARSE);
        expected += beats - 130;
        continue;
      end

      if (chance(60)) plan_config(n, random_range(1, 64));
      beats = random_range(1, 6) == 1 ? random_range(70, 300) : random_range(1, 60);
      if (chance(20)) plan_group(beats, BINS_RANDOM, 1, TYPE_DATA);
      else if (chance(15)) plan_group(beats, BINS_EDGE, 0);
      else plan_group(beats, chance(50) ? BINS_RANDOM : BINS_SPARSE);
      plan_profiles(profile, random_range(0, 4));
    end
    run_until_idle();
    $display("beats with neither link pausing %0d, at least %0d expected from the steady stretches", timed_beats, expected);
    if (timed_beats < expected)
      fail($sformatf("only %0d beats met a stretch with neither link pausing, at least %0d expected", timed_beats, expected));
  endtask

  task automatic test_config();
    // defaults before any configuration, from a type 0 beat
    plan_group(24, BINS_RANDOM, 1, TYPE_DATA);
    run_until_idle();

    // new N and d while the old group's last bins are in flight
    plan_config(700, 5);
    plan_group(48, BINS_RANDOM);
    plan_config(65535, 1);
    plan_group(40, BINS_EDGE);
    plan_config(3, 2);
    plan_group(24, BINS_RANDOM);
    run_until_idle();

    // the same with the east link stalled across the change
    plan_config(40000, 9);
    plan_group(40, BINS_SATURATE);
    plan_profiles(PROFILE_KEEP, PROFILE_NARROW);
    plan_stall(36, 90);
    plan_config(1234, 33);
    plan_group(40, BINS_RANDOM);
    plan_config(17, 64);
    plan_group(16, BINS_EDGE);
    plan_profiles(PROFILE_KEEP, PROFILE_STEADY);
    run_until_idle();

    // d = 64 and d = 1 over more than 64 bins
    plan_config(20000, 64);
    plan_scene(20000, 1);
    plan_group(ROW_BEATS * 72, BINS_SCENE);
    plan_config(9000, 1);
    plan_group(ROW_BEATS * 70, BINS_SCENE);
    run_until_idle();

    // invalid configurations are forwarded and change nothing
    plan_config(3000, 12);
    plan_raw_config(0, host_recip(500), 10);
    plan_raw_config(500, host_recip(500), 0);
    plan_raw_config(500, host_recip(500), 65);
    plan_raw_config(500, host_recip(500), 127);
    plan_raw_config(0, 0, 0);
    plan_group(40, BINS_RANDOM);
    plan_raw_config(0, host_recip(77), 7);
    plan_group(24, BINS_RANDOM);

    // one inside a group closes it, and the next data beat opens a group with the new values
    plan_config(100, 3);
    plan_group(16, BINS_RANDOM, 0);
    plan_config(50000, 40);
    plan_group(16, BINS_RANDOM, 1, TYPE_DATA);
    plan_group(16, BINS_EDGE);
    run_until_idle();
  endtask

  task automatic test_corners();
    // N = 1: every nonzero bin saturates
    plan_config(1, 3);
    plan_group(24, BINS_RANDOM);

    // x close to one, h >= N, and saturation from a full window
    plan_config(65535, 64);
    plan_group(ROW_BEATS * 70, BINS_SATURATE);
    plan_config(997, 64);
    plan_group(ROW_BEATS * 68, BINS_SATURATE);
    plan_config(32768, 7);
    plan_group(ROW_BEATS * 12, BINS_EDGE);
    plan_config(2, 2);
    plan_group(ROW_BEATS * 6, BINS_EDGE);

    // reciprocals the host would not send: the left-shift path and x = 0
    plan_raw_config(65535, 1, 4);
    plan_group(32, BINS_RANDOM);
    plan_raw_config(65535, 12000, 4);
    plan_group(16, BINS_RANDOM);
    plan_raw_config(1, 255, 64);
    plan_group(16, BINS_EDGE);
    run_until_idle();
  endtask

  // Positions in a row of six beats: those at 0, 1, 3 and 4 hand their last slot on to the next
  // beat, so a cut after them takes a slot with items of one beat only.
  task automatic test_framing();
    // framing events at row ends in one stream at the lanes' rate, every beat at the due edge
    mark_stretch();
    plan_config(4000, 6);

    // a type 0 beat opens a group, a type 1 at a row start closes it and opens another
    plan_group(ROW_BEATS * 2, BINS_RANDOM, 0, TYPE_DATA);
    plan_group(ROW_BEATS * 3, BINS_RANDOM);

    // a configuration inside a group at a row end closes it
    plan_group(ROW_BEATS * 2, BINS_RANDOM, 0, TYPE_DATA);
    plan_config(300, 9);
    plan_group(ROW_BEATS * 5, BINS_RANDOM, 0, TYPE_DATA);
    plan_raw_config(0, host_recip(301), 64);

    // configurations between groups, one and two back to back, and groups back to back
    plan_group(ROW_BEATS * 7, BINS_RANDOM);
    plan_config(800, 16);
    plan_group(ROW_BEATS * 7, BINS_RANDOM);
    plan_config(801, 17);
    plan_config(802, 18);
    plan_group(ROW_BEATS * 7, BINS_RANDOM);
    plan_group(ROW_BEATS * 7, BINS_EDGE);
    run_until_idle();
    check_all_timed("framing at row ends");

    // the same events inside rows: a type 1 mid-row after a straddling beat, a type 2 on a
    // straddling beat, a lone type 2 and a configuration after a straddling beat
    mark_stretch();
    plan_config(4000, 6);
    plan_group(13, BINS_RANDOM, 0, TYPE_DATA);
    plan_group(22, BINS_RANDOM);
    plan_config(4000, 6);
    plan_group(1, BINS_RANDOM, 1, TYPE_LAST);
    plan_group(10, BINS_RANDOM, 0, TYPE_DATA);
    plan_config(300, 9);
    plan_group(ROW_BEATS * 5 + 4, BINS_RANDOM, 0, TYPE_DATA);
    plan_config(301, 64);
    plan_group(40, BINS_RANDOM);
    plan_config(800, 16);
    plan_group(ROW_BEATS * 50, BINS_RANDOM);
    run_until_idle();
    check_some_timed("framing inside rows", ROW_BEATS * 50 - STEADY_EDGES * 3 / 8 - 2);

    // more configuration beats inside a group than the bypass queue holds
    plan_group(10, BINS_RANDOM, 0);
    for (int i = 0; i < 9; i++)
      plan_raw_config(i == 4 ? 0 : 100 + 7 * i, host_recip(100 + 7 * i), 1 + 7 * i);
    plan_group(12, BINS_RANDOM, 1, TYPE_DATA);
    plan_group(16, BINS_RANDOM);
    run_until_idle();

    // A gap inside a group drains the pipeline and the group goes on. The beats before a
    // straddling beat leave, which itself waits for the next beat or a configuration.
    plan_group(30, BINS_RANDOM, 0);
    plan_group(20, BINS_RANDOM, 0, TYPE_DATA);
    plan_spacing(200);
    plan_group(9, BINS_RANDOM, 0, TYPE_DATA);
    plan_spacing(300);
    plan_config(900, 5);
    plan_spacing(250);

    // configurations that arrive while a drain is running
    plan_group(20, BINS_RANDOM, 0, TYPE_DATA);
    plan_config(901, 6);
    plan_spacing(80);
    plan_group(17, BINS_RANDOM, 0);
    plan_config(902, 7);
    plan_spacing(90);

    // the stream ends without a type 2
    plan_group(6, BINS_RANDOM, 0, TYPE_DATA);
    run_until_idle();
    $display("drain edges after the last beat %0d", worst_drain);
    if (worst_drain > DRAIN_EDGES) fail($sformatf("last bins left %0d edges after the last beat", worst_drain));
  endtask

  // the first credit at E8 and, for a readout that answers at once, the first beat at E10
  function automatic void check_restart();
    $display("after reset: first in_credit at E%0d, first beat at E%0d", first_credit_edge - release_edge,
             first_beat_edge - release_edge);
    if (first_credit_edge - release_edge != FIRST_CREDIT_EDGE)
      fail($sformatf("first in_credit at E%0d, not E%0d", first_credit_edge - release_edge, FIRST_CREDIT_EDGE));
    if (readout_extra_max == 0 && readout_pause_pct == 0 && first_beat_edge - release_edge != FIRST_CREDIT_EDGE + 2)
      fail($sformatf("first beat at E%0d, not E%0d", first_beat_edge - release_edge, FIRST_CREDIT_EDGE + 2));
  endfunction

  task automatic test_reset();
    int readout_after;
    int detector_after;

    // reset at each of eight consecutive edges of a steady stream, so that some reset meets a
    // beat that is due with a credit held in the cycle after its first edge
    for (int offset = 0; offset < 8; offset++) begin
      set_readout(PROFILE_STEADY);
      set_detector(PROFILE_STEADY);
      plan_config(random_range(1, 65535), random_range(1, 64));
      plan_group(ROW_BEATS * 20, BINS_RANDOM);
      run_edges(120 + offset);
      check_restart();
      assert_reset();
      release_reset(2, 0, 0, FIRST_CREDIT_EDGE);
      run_edges(1);
    end

    for (int round = 0; round < 7; round++) begin
      set_readout(round == 2 ? PROFILE_JITTER : PROFILE_STEADY);
      set_detector(round == 3 ? PROFILE_JITTER : PROFILE_STEADY);
      if (round != 1) plan_config(random_range(1, 65535), random_range(1, 64));
      plan_group(random_range(20, 120), BINS_RANDOM);

      // an open group ends on a beat that does not straddle, or its last beat would wait
      plan_group(ROW_BEATS * random_range(3, 20) + 3 * random_range(0, 1) + 3, BINS_EDGE, round != 4 && chance(50));
      if (round == 5) plan_stall(random_range(5, 15), 300);
      if (round == 6) begin
        run_until_idle();
        check_restart();
        break;
      end

      // Round 4 stops the readout inside a group and resets before the drain, so the lanes hold
      // items that no advance moves. Round 5 resets during an east stall.
      if (round == 4) begin
        while (plans.size() > 0 || send_queue.size() > 0) run_edges(1);
        run_edges(random_range(10, 40));
      end else if (round == 5) begin
        while (stall_until <= edge_no) run_edges(1);
        run_edges(random_range(20, 100));
      end else begin
        run_edges(random_range(30, 300));
      end
      check_restart();

      // partners leave reset first and last in turn
      garbage_in_reset = (round == 1);
      readout_after = (round % 2 == 0) ? 0 : 6;
      detector_after = (round % 2 == 0) ? 6 : 0;
      if (round == 3) begin
        readout_after = 2;
        detector_after = 2;
      end
      assert_reset();
      release_reset(2, readout_after, detector_after, FIRST_CREDIT_EDGE);
      run_edges(1);
    end
  endtask

  // pixel histories from tests/gen_rare_bins.py, each ending on a bin that meets a rare rounding case
  task automatic test_rare_bins();
    logic [135:0] words [0:RARE_WORDS-1];
    int count;
    for (int i = 0; i < RARE_WORDS; i++) words[i] = '1;
    $readmemh("tests/cases/rare_bins.hex", words);
    count = 0;
    while (count < RARE_WORDS && words[count][135:132] == 4'h0) count++;
    if (count >= RARE_WORDS || words[count][135:132] != 4'hE || words[count][129:0] != 130'(count)) begin
      fail($sformatf("rare bin file is truncated or has no end line after %0d beats", count));
      return;
    end
    if (count < 30) fail($sformatf("only %0d beats in the rare bin file", count));

    for (int i = 0; i < count; i++) begin
      if (words[i][129:128] == 2'(TYPE_CONFIG))
        push_config(32'(words[i][15:0]), 32'(words[i][39:16]), int'(words[i][46:40]));
      else
        push_data(int'(words[i][129:128]), words[i][127:0]);
    end
    $display("rare bin beats sent %0d", count);
    run_until_idle();
  endtask

  // A long east stall fills the output FIFO and the pack queue. Once credits come back at one
  // per edge, both must empty on consecutive edges before the lanes set the pace again.
  task automatic test_backlog();
    set_readout(PROFILE_STEADY);
    set_detector(PROFILE_STEADY);
    longest_burst = 0;
    plan_config(30000, 20);
    plan_group(160, BINS_RANDOM);
    plan_stall(10, 400);
    run_until_idle();
    $display("longest run of output beats on consecutive edges %0d", longest_burst);
    if (longest_burst < OUT_FIFO_BEATS + PACK_BEATS)
      fail($sformatf("after the east stall only %0d beats left back to back, not %0d", longest_burst,
                     OUT_FIFO_BEATS + PACK_BEATS));

    // Most rates saturate, so every bit of a beat that passes through the pack queue is seen at
    // one. A slow detector after the stall keeps the queue draining while the lanes finish beats.
    plan_config(40, 20);
    plan_group(ROW_BEATS * 40, BINS_FULL);
    plan_stall(10, 200);
    plan_group(ROW_BEATS * 30, BINS_FULL);
    plan_profiles(PROFILE_KEEP, PROFILE_SLOW);
    plan_group(ROW_BEATS * 30, BINS_FULL);
    plan_profiles(PROFILE_KEEP, PROFILE_NARROW);
    plan_stall(20, 150);
    run_until_idle();
    set_detector(PROFILE_STEADY);

    // the same stall with a configuration before every short group, so that order tokens of
    // both kinds fill the token FIFO
    for (int i = 0; i < 16; i++) begin
      plan_config(1000 + 7 * i, 1 + i);
      plan_group(2 + i % 3, BINS_RANDOM);
      if (i == 0) plan_stall(1, 300);
    end
    run_until_idle();

    // East stalls of 112 to 146 edges on an idle block, one edge apart. Some of them end while
    // the pack queue still holds beats and the lanes finish another, so a beat leaves the queue
    // at the edge at which a new one is packed.
    for (int stall = 112; stall <= 146; stall++) begin
      plan_config(30000, 20);
      plan_group(ROW_BEATS * 12, BINS_RANDOM);
      plan_stall(20, stall);
      run_until_idle();
    end
  endtask

  task automatic test_wrap();
    plan_config(5000, 64);
    plan_scene(5000);
    plan_group(GROUP_BEATS + ROW_BEATS * 70, BINS_SCENE);
    run_until_idle();
    check_all_timed("wrap");
  endtask

  // rejection flag

  localparam int FLAG_CASES = 14;
  localparam int FLAG_PLACES = 5;

  // Case c sends N and d of entry c / 2 with the host's bit 127 at c % 2. The first five are
  // rejected and the last two are the accepted edges.
  function automatic void plan_flag_case(int c);
    int unsigned flag_n [7] = '{0, 500, 500, 500, 0, 1, 65535};
    int flag_d [7] = '{10, 0, 65, 127, 0, 1, 64};
    int unsigned n;
    n = flag_n[c / 2];
    plan_raw_config(n, host_recip(n == 0 ? 500 : n), flag_d[c / 2], c % 2);
  endfunction

  task automatic test_flag();
    longint start_count [2][2];
    longint count;
    for (int host = 0; host < 2; host++)
      for (int flag = 0; flag < 2; flag++) start_count[host][flag] = flag_beats[host][flag];

    // first beat after reset
    for (int c = 0; c < FLAG_CASES; c++) begin
      assert_reset();
      release_reset(2, 0, 0, FIRST_CREDIT_EDGE);
      plan_flag_case(c);
      plan_group(ROW_BEATS, BINS_RANDOM);
      run_until_idle();
    end

    // between groups
    for (int c = 0; c < FLAG_CASES; c++) begin
      plan_group(ROW_BEATS, BINS_RANDOM);
      plan_flag_case(c);
    end
    plan_group(ROW_BEATS, BINS_RANDOM);
    run_until_idle();

    // inside a group, at a row end and inside a row
    for (int c = 0; c < FLAG_CASES; c++) begin
      plan_group(ROW_BEATS + 3 * (c % 2), BINS_RANDOM, 0, TYPE_DATA);
      plan_flag_case(c);
    end
    plan_group(ROW_BEATS, BINS_RANDOM);
    run_until_idle();

    // back to back between groups and inside a group
    plan_group(ROW_BEATS, BINS_RANDOM);
    for (int c = 0; c < FLAG_CASES; c++) plan_flag_case(c);
    plan_group(ROW_BEATS * 2, BINS_RANDOM, 0);
    for (int c = FLAG_CASES - 1; c >= 0; c--) plan_flag_case(c);
    plan_group(ROW_BEATS, BINS_RANDOM, 1, TYPE_DATA);
    run_until_idle();

    // Each of the 14 cases went out once in each of the five places.
    for (int host = 0; host < 2; host++)
      for (int flag = 0; flag < 2; flag++) begin
        count = flag_beats[host][flag] - start_count[host][flag];
        $display("flag test: host bit 127 %0d, %s: %0d beats checked", host, flag ? "rejected" : "accepted", count);
        if (count != FLAG_PLACES * (flag ? 5 : 2))
          fail($sformatf("flag test: %0d beats with host bit 127 %0d and flag %0d checked, not %0d", count, host, flag,
                         FLAG_PLACES * (flag ? 5 : 2)));
      end
  endtask

  // main

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    edge_no = 0;
    hold_bus = 0;
    stop_now = 0;
    readout_phase = -1;
    readout_answer = 0;
    credit_breaks = 0;
    credit_break_mark = 0;
    break_done = 0;
    reset_low = 0;
    armed = 0;
    fall_edge = 0;
    release_edge = NEVER;
    readout_release = NEVER;
    detector_release = NEVER;
    detector_first_edge = NEVER;
    garbage_in_reset = 0;
    fall_pending = 0;
    stream_count = 0;
    timed_beats = 0;
    cut_beats = 0;
    cut_latency_max = 0;
    cuts = 0;
    starved_gaps = 0;
    timed_mark = 0;
    out_mark = 0;
    starved_mark = 0;
    data_beats_out = 0;
    beats_out = 0;
    for (int host = 0; host < 2; host++)
      for (int flag = 0; flag < 2; flag++) flag_beats[host][flag] = 0;
    beats_in = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    worst_drain = 0;
    for (int g = 0; g < 16; g++) group_first_out[g] = 0;
    for (int p = 0; p < PIXELS; p++) begin
      scene_peak[p] = 0;
      scene_width[p] = 1.0;
      scene_amplitude[p] = 0.0;
      scene_background[p] = 0.0;
    end

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("break=%s", break_name)) break_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    random_state = 64'(seed) * 64'hD1B5_4A32_D192_ED03 + 64'h1234_5678;
    high_ps = int'(period_ns * 1000.0 + 0.5) / 2;
    low_ps = int'(period_ns * 1000.0 + 0.5) - high_ps;
    set_readout(PROFILE_STEADY);
    set_detector(PROFILE_STEADY);
    clear_links();

    if (!load_rate_tables("tests/cases/rate_tables.hex")) begin
      fail("cannot read tests/cases/rate_tables.hex");
      finish_run();
    end
    check_config_vectors();

    fork
      forever begin
        #(real'(low_ps) / 1000.0) clk = 1'b1;
        #(real'(high_ps) / 1000.0) clk = 1'b0;
      end
      engine();
      begin
        #(real'(low_ps + high_ps) / 1000.0 * ((test_name == "workload" || test_name == "wrap" || test_name == "phases") ? 60000.0 : 40000.0));
        fail("watchdog");
        finish_run();
      end
    join_none

    // judge nothing before this first reset has acted
    run_edges(1);
    assert_reset();
    release_reset(4, 0, 0, FIRST_CREDIT_EDGE);

    case (test_name)
      "workload": test_workload();
      "phases": test_phases();
      "cuts": test_cuts();
      "pauses": test_pauses();
      "config": test_config();
      "corners": begin
        test_vectors();
        test_corners();
      end
      "framing": test_framing();
      "reset": test_reset();
      "wrap": test_wrap();
      "flag": test_flag();
      "rare": begin
        test_rare_bins();
        test_backlog();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($test$plusargs("flag") && test_name != "flag") test_flag();
    if (break_name != "" && !break_done) fail($sformatf("+break=%s never took effect", break_name));
    finish_run();
  end

endmodule
