// ============================================================================
// canoas_tdl_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

package canoas_tdl_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int     RING_BITS    = 705;
  localparam int     PLAN_BITS    = 193;
  localparam int     SHIFT_CYCLES = 20;
  localparam int     LEAD_IN      = 194;
  localparam int     STALL_AHEAD  = 305;
  localparam int     BUFFER_ROWS  = 512;
  localparam longint NEVER        = 64'sh3FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Latency windows
  // ==========================================================================

  // The specification bounds these latencies without fixing them, so the
  // model accepts every edge or time inside each window.
  localparam int     COPY_EDGES    = 9;        // request at the ring to control copy
  localparam int     RELOAD_EDGES  = 110;      // core release to reload copy
  localparam longint RELOAD_RISE   = 50_000;   // core release to reload request, ps
  localparam longint PENDING_SPAN  = 121_000;  // accepted update to pending low, ps
  localparam longint PENDING_MIN   = 20_000;   // control copy to pending low, ps
  localparam longint CORE_FLAG_OLD = 45_000;   // core flag seen by a capture, ps
  localparam longint CORE_FLAG_NEW = 8_000;    // core flag not yet seen, ps
  localparam longint RING_SLACK    = 10_500;   // ring flag or pending, ps
  localparam int     READY_LAG     = 4;        // free row buffer to pixel_ready, edges

  // ==========================================================================
  // Change records
  // ==========================================================================

  // A bit that held old_value until some time in [lo, hi] and new_value from then on.
  typedef struct packed {
    bit     old_value;
    bit     new_value;
    longint lo;
    longint hi;
  } change_t;

  // Group codes, two bits a group, are 0 exposed, 1 both rows outside,
  // 2 underflow and 3 one row outside.
  typedef struct packed {
    longint     cycle;
    bit [3:0]   segment;
    bit [127:0] row;
    bit [7:0]   groups;
    bit [19:0]  first_row;
    bit [19:0]  written;
  } due_t;

  function automatic change_t steady(bit value);
    change_t c;
    c.old_value = value;
    c.new_value  = value;
    c.lo     = -NEVER;
    c.hi     = -NEVER;
    return c;
  endfunction

  // 0, 1, or 2 when a sampler anywhere in [t0, t1] may see either value
  function automatic int value_in(change_t c, longint t0, longint t1);
    if (t0 > c.hi) return int'(c.new_value);
    if (t1 < c.lo) return int'(c.old_value);
    return 2;
  endfunction

  function automatic change_t change_to(change_t c, bit value, longint lo, longint hi);
    change_t n;
    if (c.new_value == value) return c;
    n.new_value = value;
    if (c.hi >= lo) begin
      n.old_value = c.old_value;
      n.lo     = c.lo;
      n.hi     = (hi > c.hi) ? hi : c.hi;
    end else begin
      n.old_value = c.new_value;
      n.lo     = lo;
      n.hi     = hi;
    end
    return n;
  endfunction

  function automatic change_t force_to(change_t c, bit value, longint t);
    change_t n;
    if (c.hi < t) return change_to(c, value, t, t);
    n.old_value = c.old_value;
    n.new_value  = value;
    n.lo     = (c.lo < t) ? c.lo : t;
    n.hi     = t;
    return n;
  endfunction

  function automatic change_t merge_change(change_t a, change_t b);
    change_t n;
    if (a == b) return a;
    n.new_value  = a.new_value;
    n.old_value = a.old_value;
    n.lo     = (a.lo < b.lo) ? a.lo : b.lo;
    n.hi     = (a.hi > b.hi) ? a.hi : b.hi;
    if (a.old_value != b.old_value) n.lo = -NEVER;
    return n;
  endfunction

  function automatic bit [1:0] allowed(int value);
    if (value == 0) return 2'b01;
    if (value == 1) return 2'b10;
    return 2'b11;
  endfunction

  function automatic int signed20(bit [19:0] value);
    return value[19] ? int'(value) - (1 << 20) : int'(value);
  endfunction

  function automatic string underflow_groups(bit [7:0] groups);
    string text;
    text = "";
    for (int g = 0; g < 4; g++) begin
      if (groups[2 * g +: 2] == 2'd2) text = {text, (text == "") ? "" : " and ", $sformatf("%0d", g)};
    end
    return text;
  endfunction

  // ==========================================================================
  // Ring configuration
  // ==========================================================================

  class config_c;
    bit        enable;
    bit [19:0] start_row;
    bit [19:0] image_rows;
    bit [31:0] slope;
    bit [7:0]  threshold [16];
    bit [3:0]  dither [128];
    bit [3:0]  clear;

    function new(bit [704:0] word);
      clear      = word[4:1];
      enable     = word[5];
      start_row  = word[25:6];
      image_rows = word[45:26];
      slope      = {{13{word[64]}}, word[64:46]};
      for (int s = 0; s < 16; s++) threshold[s] = word[65 + 8 * s +: 8];
      for (int c = 0; c < 128; c++) dither[c] = word[193 + 4 * c +: 4];
    endfunction
  endclass

  config_c configs [$];

  function automatic bit [704:0] ring_word(bit enable, bit [19:0] start_row, bit [19:0] image_rows,
                                           int slope, bit [127:0] thresholds, bit [511:0] dither,
                                           bit [3:0] clear);
    bit [704:0] word;
    bit [31:0]  slope_bits;
    slope_bits    = slope;
    word          = '0;
    word[4:1]     = clear;
    word[5]       = enable;
    word[25:6]    = start_row;
    word[45:26]   = image_rows;
    word[64:46]   = slope_bits[18:0];
    word[192:65]  = thresholds;
    word[704:193] = dither;
    return word;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // One state of the design that the ports so far allow. The bench keeps
  // several where the specification leaves an edge open, and drops every
  // state that an observed port value contradicts.
  class model_c;

    bit         dead;
    string      why;

    // configuration copy and handshake
    int         core_cfg;
    bit         enable;
    bit [19:0]  start_row;
    bit [19:0]  image_rows;
    int         hold_cfg;
    bit         hold_valid;
    change_t    pending;
    longint     pending_t0;
    change_t    refused;
    bit         copy_open;
    longint     copy_lo;
    longint     copy_hi;
    bit         copy_may_skip;
    bit         copy_reload;
    bit         copy_now;
    bit         reload_wait;
    longint     request_tail;
    bit [1:0]   capture_allow [5];

    // sequencer
    bit         in_reset;
    bit [19:0]  last_row;
    longint     last_start;
    bit         sample_valid;
    bit [31:0]  sample;
    bit         shift_active;
    longint     shift_edge;
    int         shift_cfg;
    bit [19:0]  shift_row [4];
    bit [3:0]   shift_phase [4];
    bit [19:0]  shift_start_row;
    bit [19:0]  shift_image_rows;

    // row assembler and skew buffer
    int         written;
    int         taken;
    int         beat;
    bit [511:0] partial;
    longint     complete [$];
    bit [511:0] rows [1024];

    // flags kept in the core
    change_t    underflow;
    change_t    overrun;
    change_t    framing;

    due_t    due [$];
    int         ready_due;

    // figures for the runs
    int         stat_shifts;
    int         stat_underflow;
    int         stat_overrun;
    int         stat_framing;
    int         stat_outside;
    int         stat_edge;
    int         stat_late_edge;
    int         stat_far;
    int         stat_last_free;
    int         stat_first_row;
    int         stat_lone [4];
    int         stat_lone_present [4];
    int         lookahead;
    int         cfg_shifts [int];
    bit [15:0]  seen [4][64];

    function new();
      dead           = 0;
      why            = "";
      core_cfg       = -1;
      enable         = 0;
      start_row      = '0;
      image_rows     = '0;
      hold_cfg       = -1;
      hold_valid     = 0;
      pending        = steady(0);
      pending_t0     = 0;
      refused        = steady(0);
      copy_open      = 0;
      copy_lo        = 0;
      copy_hi        = 0;
      copy_may_skip  = 0;
      copy_reload    = 0;
      copy_now       = 0;
      reload_wait    = 0;
      request_tail   = -NEVER;
      foreach (capture_allow[i]) capture_allow[i] = 2'b11;
      in_reset       = 1;
      last_row       = '0;
      last_start     = -1000;
      sample_valid   = 0;
      sample         = '0;
      shift_active   = 0;
      shift_edge     = 0;
      shift_cfg      = -1;
      foreach (shift_row[g]) shift_row[g] = '0;
      foreach (shift_phase[g]) shift_phase[g] = '0;
      shift_start_row  = '0;
      shift_image_rows = '0;
      written        = 0;
      taken          = 0;
      beat           = 0;
      partial        = '0;
      foreach (rows[k]) rows[k] = '0;
      underflow      = steady(0);
      overrun        = steady(0);
      framing        = steady(0);
      ready_due      = 0;
      stat_shifts    = 0;
      stat_underflow = 0;
      stat_overrun   = 0;
      stat_framing   = 0;
      stat_outside   = 0;
      stat_edge      = 0;
      stat_late_edge = 0;
      stat_far       = 0;
      stat_last_free = 0;
      stat_first_row = -1;
      foreach (stat_lone[g]) stat_lone[g] = 0;
      foreach (stat_lone_present[g]) stat_lone_present[g] = 0;
      lookahead      = 0;
      foreach (seen[g, k]) seen[g][k] = '0;
    endfunction

    function model_c clone();
      model_c m;
      m = new();
      m.dead             = dead;
      m.why              = why;
      m.core_cfg         = core_cfg;
      m.enable           = enable;
      m.start_row        = start_row;
      m.image_rows       = image_rows;
      m.hold_cfg         = hold_cfg;
      m.hold_valid       = hold_valid;
      m.pending          = pending;
      m.pending_t0       = pending_t0;
      m.refused          = refused;
      m.copy_open        = copy_open;
      m.copy_lo          = copy_lo;
      m.copy_hi          = copy_hi;
      m.copy_may_skip    = copy_may_skip;
      m.copy_reload      = copy_reload;
      m.copy_now         = copy_now;
      m.reload_wait      = reload_wait;
      m.request_tail     = request_tail;
      m.capture_allow    = capture_allow;
      m.in_reset         = in_reset;
      m.last_row         = last_row;
      m.last_start       = last_start;
      m.sample_valid     = sample_valid;
      m.sample           = sample;
      m.shift_active     = shift_active;
      m.shift_edge       = shift_edge;
      m.shift_cfg        = shift_cfg;
      m.shift_row        = shift_row;
      m.shift_phase      = shift_phase;
      m.shift_start_row  = shift_start_row;
      m.shift_image_rows = shift_image_rows;
      m.written          = written;
      m.taken            = taken;
      m.beat             = beat;
      m.partial          = partial;
      m.complete         = complete;
      m.rows             = rows;
      m.underflow        = underflow;
      m.overrun          = overrun;
      m.framing          = framing;
      m.due           = due;
      m.ready_due        = ready_due;
      m.stat_shifts      = stat_shifts;
      m.stat_underflow   = stat_underflow;
      m.stat_overrun     = stat_overrun;
      m.stat_framing     = stat_framing;
      m.stat_outside     = stat_outside;
      m.stat_edge        = stat_edge;
      m.stat_late_edge   = stat_late_edge;
      m.stat_far         = stat_far;
      m.stat_last_free   = stat_last_free;
      m.stat_first_row   = stat_first_row;
      m.stat_lone        = stat_lone;
      m.stat_lone_present = stat_lone_present;
      m.lookahead        = lookahead;
      m.cfg_shifts       = cfg_shifts;
      m.seen             = seen;
      return m;
    endfunction

    function void kill(string text);
      if (!dead) begin
        dead = 1;
        why  = text;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Merging of equal states
    // ------------------------------------------------------------------------

    function bit same(model_c o);
      if (core_cfg != o.core_cfg || enable != o.enable) return 0;
      if (start_row != o.start_row || image_rows != o.image_rows) return 0;
      if (hold_cfg != o.hold_cfg || hold_valid != o.hold_valid) return 0;
      if (pending.new_value != o.pending.new_value || refused.new_value != o.refused.new_value) return 0;
      if (copy_open != o.copy_open || reload_wait != o.reload_wait || request_tail != o.request_tail) return 0;
      if (copy_open && (copy_lo != o.copy_lo || copy_hi != o.copy_hi)) return 0;
      if (copy_open && (copy_may_skip != o.copy_may_skip || copy_reload != o.copy_reload)) return 0;
      if (in_reset != o.in_reset || last_row != o.last_row || last_start != o.last_start) return 0;
      if (sample_valid != o.sample_valid || sample != o.sample) return 0;
      if (shift_active != o.shift_active) return 0;
      if (shift_active) begin
        if (shift_edge != o.shift_edge || shift_cfg != o.shift_cfg) return 0;
        if (shift_start_row != o.shift_start_row || shift_image_rows != o.shift_image_rows) return 0;
        for (int g = 0; g < 4; g++) begin
          if (shift_row[g] != o.shift_row[g] || shift_phase[g] != o.shift_phase[g]) return 0;
        end
      end
      if (written != o.written || taken != o.taken || beat != o.beat) return 0;
      if (partial != o.partial || complete.size() != o.complete.size()) return 0;
      foreach (complete[i]) if (complete[i] != o.complete[i]) return 0;
      if (underflow.new_value != o.underflow.new_value || overrun.new_value != o.overrun.new_value) return 0;
      if (framing.new_value != o.framing.new_value) return 0;
      if (due.size() != o.due.size()) return 0;
      foreach (due[i]) if (due[i] != o.due[i]) return 0;
      return 1;
    endfunction

    function void merge(model_c o);
      pending   = merge_change(pending, o.pending);
      refused   = merge_change(refused, o.refused);
      underflow = merge_change(underflow, o.underflow);
      overrun   = merge_change(overrun, o.overrun);
      framing   = merge_change(framing, o.framing);
      if (o.pending_t0 > pending_t0) pending_t0 = o.pending_t0;
      for (int i = 0; i < 5; i++) capture_allow[i] |= o.capture_allow[i];
      if (o.ready_due < ready_due) ready_due = o.ready_due;
      if (o.stat_underflow > stat_underflow) stat_underflow = o.stat_underflow;
      if (o.stat_overrun > stat_overrun) stat_overrun = o.stat_overrun;
      if (o.stat_framing > stat_framing) stat_framing = o.stat_framing;
      if (o.stat_last_free > stat_last_free) stat_last_free = o.stat_last_free;
      for (int g = 0; g < 4; g++) begin
        if (o.stat_lone[g] > stat_lone[g]) stat_lone[g] = o.stat_lone[g];
        if (o.stat_lone_present[g] > stat_lone_present[g]) stat_lone_present[g] = o.stat_lone_present[g];
      end
      foreach (seen[g, k]) seen[g][k] &= o.seen[g][k];
    endfunction

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    function int pending_at(longint t);
      return value_in(pending, t - 1, t - 1);
    endfunction

    // An update at the first ring edge after ring_rst_n falls (ring_ending)
    // is taken whole or not at all, so the core may never copy it.
    function void accept_update(longint t, int cfg, longint next_edge, bit core_busy, bit ring_ending);
      hold_cfg   = cfg;
      hold_valid = 1;
      pending    = force_to(pending, 1, t);
      pending_t0 = t;
      if (configs[cfg].clear[3]) refused = change_to(refused, 0, t, t + RING_SLACK);
      copy_open = 0;
      if (!core_busy && !in_reset) begin
        copy_open     = 1;
        copy_lo       = next_edge + 1;
        copy_hi       = next_edge + COPY_EDGES;
        copy_may_skip = ring_ending;
        copy_reload   = reload_wait;
      end
      reload_wait = 0;
    endfunction

    function void refuse_update(longint t);
      refused = change_to(refused, 1, t, t);
    endfunction

    function void capture(longint t, bit syncs_fresh);
      capture_allow[0] = allowed(value_in(pending, t - RING_SLACK, t - 1));
      capture_allow[4] = allowed(value_in(refused, t - RING_SLACK, t - 1));
      if (syncs_fresh) begin
        capture_allow[1] = 2'b11;
        capture_allow[2] = 2'b11;
        capture_allow[3] = 2'b11;
      end else begin
        capture_allow[1] = allowed(value_in(underflow, t - CORE_FLAG_OLD, t - CORE_FLAG_NEW));
        capture_allow[2] = allowed(value_in(overrun, t - CORE_FLAG_OLD, t - CORE_FLAG_NEW));
        capture_allow[3] = allowed(value_in(framing, t - CORE_FLAG_OLD, t - CORE_FLAG_NEW));
      end
    endfunction

    function void check_captured(int index, bit value, longint ring_edge);
      string names [5] = '{"pending", "underflow", "overrun", "framing", "refused"};
      if (!capture_allow[index][value]) begin
        kill($sformatf("ring_out before ring edge %0d: captured %s is %0b", ring_edge, names[index], value));
      end
    endfunction

    // Called at the second ring edge after ring_rst_n falls, where the
    // request clears. The core edge last to sample it up is at most one
    // past core_edge, and its copy follows two edges later.
    function void ring_reset(longint t, longint core_edge);
      if (value_in(pending, t, t) != 0) request_tail = t;
      pending    = force_to(pending, 0, t);
      refused    = force_to(refused, 0, t);
      hold_valid = 0;
      if (copy_open) begin
        copy_may_skip = 1;
        if (copy_hi > core_edge + 3) copy_hi = core_edge + 3;
        if (copy_hi < copy_lo) copy_skipped();
      end
    endfunction

    // the copy window has closed without a copy
    function void copy_skipped();
      copy_open = 0;
      if (copy_reload) reload_wait = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Core clock edge
    // ------------------------------------------------------------------------

    function bit present(int k);
      return (k < written) && (written - k <= BUFFER_ROWS);
    endfunction

    function void read_segment(longint n, int s, ref bit set_underflow);
      config_c    c;
      bit [127:0] row;
      bit [19:0]  r0, r1, k0, k1;
      bit         in0, in1;
      int         column, a, b, level;
      bit         exposable;
      bit [7:0]   groups;
      int         missing, missing_group;
      c      = configs[shift_cfg];
      row     = '0;
      groups  = '0;
      missing = 0;
      for (int g = 0; g < 4; g++) begin
        r0  = shift_row[g] - 20'(s);
        r1  = r0 + 20'd1;
        k0  = r0 - shift_start_row;
        k1  = r1 - shift_start_row;
        in0 = k0 < shift_image_rows;
        in1 = k1 < shift_image_rows;
        if (!in0 && !in1) begin
          exposable = 0;
          for (int i = 0; i < 32; i++) if (c.dither[32 * g + i] > c.threshold[s]) exposable = 1;
          if (exposable) stat_outside++;
          groups[2 * g +: 2] = 2'd1;
          continue;
        end
        if ((in0 && !present(int'(k0))) || (in1 && !present(int'(k1)))) begin
          set_underflow = 1;
          stat_underflow++;
          missing++;
          missing_group = g;
          if (!in0 || !in1) stat_late_edge++;
          groups[2 * g +: 2] = 2'd2;
          continue;
        end
        if (!in0 || !in1) begin
          stat_edge++;
          groups[2 * g +: 2] = 2'd3;
        end
        if (in0 && written - int'(k0) == BUFFER_ROWS) stat_far++;
        for (int i = 0; i < 32; i++) begin
          column = 32 * g + i;
          a      = in0 ? int'(rows[k0[9:0]][4 * column +: 4]) : 0;
          b      = in1 ? int'(rows[k1[9:0]][4 * column +: 4]) : 0;
          level  = 16 * a + (b - a) * int'(shift_phase[g]);
          row[column] = (level + int'(c.dither[column])) > int'(c.threshold[s]);
        end
        if (in0 && k0 < 64) seen[g][k0] |= 16'(1 << s);
        if (in1 && k1 < 64) seen[g][k1] |= 16'(1 << s);
      end

      // An underflow in any group blanks all 128 columns. A segment in
      // which one group alone underflows while another would expose counts
      // for the one-group underflow case.
      if (missing == 1 && row != 0) begin
        stat_lone[missing_group]++;
        if (groups == 8'(2 << (2 * missing_group))) stat_lone_present[missing_group]++;
      end
      if (missing != 0) row = '0;
      due.push_back('{cycle: n + 6, segment: 4'(s), row: row, groups: groups,
                       first_row: shift_row[0] - 20'(s) - shift_start_row, written: 20'(written)});
    endfunction

    function void start_shift(longint n, bit [19:0] d, ref bit set_overrun);
      config_c   c;
      bit [31:0] p;
      int        need, most;
      c        = configs[core_cfg];
      last_row = last_row + 20'd1;
      if (d >= 2) begin
        set_overrun = 1;
        stat_overrun++;
      end
      most = -(1 << 30);
      for (int g = 0; g < 4; g++) begin
        p              = sample + 32'(g) * c.slope;
        shift_row[g]   = last_row + (p[31:12] - sample[31:12]);
        shift_phase[g] = p[11:8];
        need           = signed20(shift_row[g] + 20'd1 - start_row);
        if (need > most) most = need;
      end
      lookahead        = written - 1 - most;
      shift_active     = 1;
      shift_edge       = n;
      shift_cfg        = core_cfg;
      shift_start_row  = start_row;
      shift_image_rows = image_rows;
      last_start       = n;
      if (stat_first_row < 0) stat_first_row = int'(last_row);
      stat_shifts++;
      if (cfg_shifts.exists(core_cfg)) cfg_shifts[core_cfg]++;
      else cfg_shifts[core_cfg] = 1;
    endfunction

    // One rising edge of clk. The port values are those sampled just before
    // the edge, so the outputs belong to cycle n - 1. The core acts on its
    // synchronized reset (reset_edge), one edge behind rst_n, while the
    // ports are gated from the fall of rst_n on (gated). At the edge before
    // the reset acts (reset_next) the core still runs.
    function void clk_edge(longint n, longint t, longint period, bit reset_edge, bit gated, bit reset_next,
                           bit pv, bit pr, bit [63:0] pd, bit pl, bit sv, bit [31:0] sp,
                           bit ev, bit [3:0] es, bit [127:0] er, bit judge,
                           ref model_c spawned [$]);
      due_t    e;
      bit         has_e;
      bit         set_underflow, set_overrun, set_framing;
      bit [3:0]   clear;
      bit [19:0]  d;
      int         k, s;
      config_c    c;
      bit [2:0]   uncertain;

      has_e         = 0;
      set_underflow = 0;
      set_overrun   = 0;
      set_framing   = 0;
      clear         = '0;

      // Entry port
      while (due.size() > 0 && due[0].cycle < n - 1) void'(due.pop_front());
      if (due.size() > 0 && due[0].cycle == n - 1) begin
        e     = due.pop_front();
        has_e = 1;
      end
      if (judge && !gated) begin
        if (has_e) begin
          if (!ev) begin
            kill($sformatf("cycle %0d: entry_valid low where segment %0d is due", n - 1, e.segment));
          end else if (es != e.segment) begin
            kill($sformatf("cycle %0d: entry_segment %0d, expected %0d", n - 1, es, e.segment));
          end else if (er != e.row && underflow_groups(e.groups) != "") begin
            kill($sformatf("cycle %0d: segment %0d entry_row %032h with underflow in group %s, expected 0 in all 128 columns (image row %0d in group 0, %0d rows written)",
                           n - 1, es, er, underflow_groups(e.groups), signed20(e.first_row), e.written));
          end else if (er != e.row) begin
            kill($sformatf("cycle %0d: segment %0d entry_row %032h, expected %032h (groups %08b, image row %0d in group 0, %0d rows written)",
                           n - 1, es, er, e.row, e.groups, signed20(e.first_row), e.written));
          end
        end else if (ev) begin
          kill($sformatf("cycle %0d: entry_valid high with no segment due", n - 1));
        end else if (es != 0 || er != 0) begin
          kill($sformatf("cycle %0d: entry_row or entry_segment not 0 while entry_valid is low", n - 1));
        end
      end

      // Pixel ready against enable and image size
      if (judge && !gated && !in_reset && pr) begin
        if (!enable) kill($sformatf("cycle %0d: pixel_ready high while enable is 0", n - 1));
        else if (taken >= int'(image_rows)) kill($sformatf("cycle %0d: pixel_ready high after %0d rows of %0d", n - 1, taken, image_rows));
      end
      // Pixel ready where a beat may be taken. The next beat of a row that
      // has begun always has its buffer, so only a freed buffer gets the lag.
      if (judge && !gated && !in_reset && !pr && enable && taken < int'(image_rows)) begin
        if (beat != 0) begin
          kill($sformatf("cycle %0d: pixel_ready low after %0d beats of image row %0d of %0d", n - 1, beat, taken, image_rows));
        end else if (ready_due >= READY_LAG) begin
          kill($sformatf("cycle %0d: pixel_ready low with a free row buffer for %0d cycles", n - 1, ready_due));
        end
      end

      // Core reset
      if (reset_edge) begin
        if (!in_reset) begin
          in_reset  = 1;
          underflow = force_to(underflow, 0, t);
          overrun   = force_to(overrun, 0, t);
          framing   = force_to(framing, 0, t);
          if (value_in(pending, t, t) == 2) pending.hi = NEVER;
          copy_open = 0;
          copy_now  = 0;
        end
        enable       = 0;
        shift_active = 0;
        sample_valid = 0;
        beat         = 0;
        taken        = 0;
        written      = 0;
        last_start   = -1000;
        ready_due    = 0;
        due.delete();
        complete.delete();
        return;
      end
      // The request synchronizer leaves reset with the core, so a request
      // that is already up is copied two edges after this one at the
      // earliest, at the fifth edge after rst_n rises.
      if (in_reset) begin
        in_reset = 0;
        if (!hold_valid && t <= request_tail + 4 * period && hold_cfg >= 0) begin
          copy_open     = 1;
          copy_lo       = n + 2;
          copy_hi       = n + (request_tail - t + period - 1) / period + 5;
          copy_may_skip = 1;
          copy_reload   = 1;
          reload_wait   = 0;
        end else if (value_in(pending, t, t) != 0 || hold_valid) begin
          if (value_in(pending, t, t) == 0) pending = change_to(pending, 1, t, t + RELOAD_RISE);
          pending_t0    = t + RELOAD_RISE;
          copy_open     = 1;
          copy_lo       = n + 2;
          copy_hi       = n + RELOAD_EDGES;
          copy_may_skip = 0;
          copy_reload   = 1;
          reload_wait   = 0;
        end else begin
          reload_wait = 1;
        end
      end

      // Row writes in a free macro cycle
      if (n - 1 - last_start > 15) begin
        k = signed20(last_row + 20'd1 - start_row);
        for (int i = 0; i < 2; i++) begin
          if (complete.size() == 0) break;
          if (complete[0] + 2 > n) break;
          if (!(written < k + STALL_AHEAD)) break;
          void'(complete.pop_front());
          written++;
        end
      end

      // Pixel beat
      if (pv && pr) begin
        if (beat == 0 && complete.size() >= 2) begin
          kill($sformatf("edge %0d: pixel beat taken with both row buffers full", n));
        end
        partial[64 * beat +: 64] = pd;
        if (beat == 7) begin
          if (complete.size() == 1) stat_last_free++;
          rows[taken % 1024] = partial;
          complete.push_back(n);
          taken++;
          if (!pl) begin
            set_framing = 1;
            stat_framing++;
          end
          beat = 0;
        end else if (pl) begin
          set_framing = 1;
          stat_framing++;
          beat        = 0;
        end else begin
          beat++;
        end
      end

      // Shift start, from the sample registered by the edge before
      if (enable && sample_valid) begin
        d = sample[31:12] - last_row;
        if (d != 0 && d < 20'h80000 && n - last_start >= SHIFT_CYCLES) start_shift(n, d, set_overrun);
      end

      // Stage sample
      if (sv) begin
        sample       = sp;
        sample_valid = 1;
      end

      // Control copy
      if (copy_now) begin
        copy_now = 0;
        if (hold_cfg < 0) begin
          kill("bench: control copy with no configuration");
          return;
        end
        c     = configs[hold_cfg];
        clear = c.clear;
        if (c.enable && !enable) begin
          start_row  = c.start_row;
          image_rows = c.image_rows;
          last_row   = c.start_row - 20'(LEAD_IN);
          written    = 0;
          taken      = 0;
          beat       = 0;
          complete.delete();
        end
        if (!c.enable && enable) begin
          beat = 0;
          complete.delete();
        end
        enable      = c.enable;
        core_cfg    = hold_cfg;
        reload_wait = 0;
        // A copy at the edge before the reset acts never reaches the
        // acknowledge, so pending stays up for the reload.
        if (value_in(pending, t, t) != 0 && !reset_next) begin
          pending = '{old_value: 1'b1, new_value: 1'b0, lo: t + PENDING_MIN,
                      hi: (pending_t0 + PENDING_SPAN > t + 60_000) ? pending_t0 + PENDING_SPAN : t + 60_000};
        end
      end

      // Segment read, with presence after this edge's writes
      if (shift_active) begin
        s = int'(n - shift_edge);
        if (s >= 0 && s < 16) read_segment(n, s, set_underflow);
        if (s >= 15) shift_active = 0;
      end

      // The underflow of a read reaches the flag edges later, after the reset
      if (reset_next) set_underflow = 0;

      // A flag set at the edge of its clear stays set. A clear that meets a
      // set still in its window may land either side of it.
      uncertain = '0;
      if (clear[0] && !set_underflow && underflow.new_value) begin
        if (underflow.hi >= t) uncertain[0] = 1;
        else underflow = change_to(underflow, 0, t, t);
      end
      if (clear[1] && !set_overrun && overrun.new_value) begin
        if (overrun.hi >= t) uncertain[1] = 1;
        else overrun = change_to(overrun, 0, t, t);
      end
      if (clear[2] && !set_framing && framing.new_value) begin
        if (framing.hi >= t) uncertain[2] = 1;
        else framing = change_to(framing, 0, t, t);
      end
      if (set_underflow) underflow = change_to(underflow, 1, t, t + 8 * period);
      if (set_overrun) overrun = change_to(overrun, 1, t, t + 2 * period);
      if (set_framing) framing = change_to(framing, 1, t, t + 2 * period);

      // Edges for which a beat may have been taken
      if (enable && taken < int'(image_rows) && (beat != 0 || complete.size() < 2)) ready_due++;
      else ready_due = 0;

      if (uncertain != 0) begin
        spawned.push_back(clone());
        if (uncertain[0]) underflow = force_to(underflow, 0, t);
        if (uncertain[1]) overrun = force_to(overrun, 0, t);
        if (uncertain[2]) framing = force_to(framing, 0, t);
      end
    endfunction

  endclass

endpackage

module canoas_tdl_tb;

  import canoas_tdl_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         pixel_valid    = 1'b0;
  wire          pixel_ready;
  logic [63:0]  pixel_data     = '0;
  logic         pixel_last     = 1'b0;
  logic         stage_valid    = 1'b0;
  logic [31:0]  stage_position = '0;
  wire          entry_valid;
  wire  [3:0]   entry_segment;
  wire  [127:0] entry_row;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b1;
  logic         ring_shift     = 1'b0;
  logic         ring_capture   = 1'b0;
  logic         ring_update    = 1'b0;
  logic         ring_in        = 1'b0;
  wire          ring_out;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  wire  [15:0]  scan_out;

  canoas_tdl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (pixel_ready),
    .pixel_data     (pixel_data),
    .pixel_last     (pixel_last),
    .stage_valid    (stage_valid),
    .stage_position (stage_position),
    .entry_valid    (entry_valid),
    .entry_segment  (entry_segment),
    .entry_row      (entry_row),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings and random numbers
  // ==========================================================================

  string       test_name   = "workload";
  int          seed        = 1;
  real         clk_period  = 0.941;
  real         ring_period = 10.0;
  real         ring_phase  = 3.217;
  longint      period_ps   = 941;
  bit [63:0]   rng_state   = 64'h9E37_79B9_7F4A_7C15;
  longint      watchdog_ns = 120_000;  // the longest run, reset_core, ends near 69 us

  // no pixel beat from edge pix_stop_at, or stop_after edges after an update
  localparam int NO_STOP     = 1 << 30;
  longint      pix_stop_at = NEVER;
  int          stop_after  = NO_STOP;

  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic bit hash_bit(longint index);
    bit [63:0] h;
    h = 64'(index) * 64'h9E37_79B9_7F4A_7C15 + 64'(seed) * 64'hC2B2_AE3D_27D4_EB4F;
    h ^= h >> 29;
    h *= 64'hBF58_476D_1CE4_E5B9;
    h ^= h >> 32;
    return h[7];
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    real high, low;
    if ($value$plusargs("period_ns=%f", clk_period)) period_ps = longint'(clk_period * 1000.0 + 0.5);
    high = $floor(clk_period * 500.0) / 1000.0;
    low  = clk_period - high;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // ring_clk runs asynchronously, with an odd offset that the seed moves
  initial begin : ring_clock
    int s;
    if (!$value$plusargs("seed=%d", s)) s = 1;
    ring_phase = 3.217 + 0.731 * real'(s % 13);
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // ==========================================================================
  // Port samples, just before each edge
  // ==========================================================================

  bit          smp_rst_n;
  bit          smp_valid;
  bit          smp_ready;
  bit [63:0]   smp_data;
  bit          smp_last;
  bit          smp_stage;
  bit [31:0]   smp_position;
  bit          smp_entry;
  bit [3:0]    smp_segment;
  bit [127:0]  smp_row;

  bit          rsmp_shift;
  bit          rsmp_capture;
  bit          rsmp_update;
  bit          rsmp_in;
  bit          rsmp_out;

  initial begin : core_sampler
    smp_rst_n = 1'b0;
    forever begin
      @(posedge clk);
      #(clk_period - 0.05);
      smp_rst_n    = rst_n;
      smp_valid    = pixel_valid;
      smp_ready    = pixel_ready;
      smp_data     = pixel_data;
      smp_last     = pixel_last;
      smp_stage    = stage_valid;
      smp_position = stage_position;
      smp_entry    = entry_valid;
      smp_segment  = entry_segment;
      smp_row      = entry_row;
    end
  end

  initial begin : ring_sampler
    forever begin
      @(posedge ring_clk);
      #(ring_period - 1.0);
      rsmp_shift   = ring_shift;
      rsmp_capture = ring_capture;
      rsmp_update  = ring_update;
      rsmp_in      = ring_in;
      rsmp_out     = ring_out;
    end
  end

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  bit    failed = 1'b0;
  string note   = "";

  function automatic void fail(string text);
    if (!failed) $display("BENCH FAIL %s: %s (at %0d ps%s)", test_name, text, now_ps(), (note == "") ? "" : {", in ", note});
    failed = 1'b1;
    $finish;
  endfunction

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime > real'(watchdog_ns)) fail($sformatf("watchdog, the run passed %0d ns", watchdog_ns));
    end
  end

  // ==========================================================================
  // Model states
  // ==========================================================================

  model_c   states [$];
  longint   edge_n        = 0;
  longint   ring_n        = 0;
  int       since_release = 0;
  bit       port_gated    = 1'b1;
  bit       rst_seen_high = 1'b1;
  bit       core_stage    = 1'b0;
  bit       core_sync     = 1'b0;
  bit       ring_stage    = 1'b1;
  bit       ring_sync     = 1'b1;
  bit       ring_fell     = 1'b0;
  int       ring_awake    = 1;
  int       most_states   = 1;
  bit       verbose       = 1'b0;

  function automatic void prune();
    model_c alive [$];
    string  last;
    bit     merged;
    last = "";
    foreach (states[i]) begin
      if (states[i].dead) begin
        if (last == "") last = states[i].why;
        if (verbose) $display("model state %0d of %0d: %s", i, states.size(), states[i].why);
      end else begin
        alive.push_back(states[i]);
      end
    end
    if (alive.size() == 0) fail(last);
    states = alive;
    if (states.size() > 1) begin
      for (int i = 0; i < states.size(); i++) begin
        for (int j = states.size() - 1; j > i; j--) begin
          if (states[i].same(states[j])) begin
            states[i].merge(states[j]);
            states.delete(j);
          end
        end
      end
    end
    if (states.size() > most_states) most_states = states.size();
    if (states.size() > 600) fail("bench: more than 600 model states");
  endfunction

  function automatic bit core_busy();
    return !rst_n || since_release < 3;
  endfunction

  longint   core_edge_ps  = 0;

  // figures seen at the entry port
  longint   seg0_cycles [$];
  longint   entry_rows_seen = 0;
  longint   entry_rows_lit  = 0;

  always @(posedge clk) begin : core_edge
    longint   t;
    model_c   spawned [$];
    model_c   parents [$];
    bit       judge;
    bit       reset_edge;
    bit       reset_next;
    t = now_ps();
    edge_n++;
    core_edge_ps = t;
    if (!smp_rst_n) begin
      since_release = 0;
      port_gated    = 1;
    end else begin
      since_release++;
      port_gated = since_release <= 2;
    end
    judge = edge_n > 3;

    // Synchronized reset, as it stood before this edge
    reset_edge = !core_sync;
    reset_next = core_sync && !smp_rst_n;
    core_sync  = core_stage && smp_rst_n;
    core_stage = smp_rst_n;

    // Gating by the reset synchronizer. The entry registers clear at the
    // first edge in reset, so only the cycle of the assertion may hold a row.
    if (judge && port_gated) begin
      if (smp_ready) fail($sformatf("cycle %0d: pixel_ready high in reset", edge_n - 1));
      if (smp_entry) fail($sformatf("cycle %0d: entry_valid high in reset", edge_n - 1));
      if (!(!smp_rst_n && rst_seen_high) && (smp_segment != 0 || smp_row != 0)) begin
        fail($sformatf("cycle %0d: entry_row or entry_segment not 0 in reset", edge_n - 1));
      end
    end
    rst_seen_high = smp_rst_n;
    if (smp_entry) begin
      entry_rows_seen++;
      if (smp_row != 0) entry_rows_lit++;
      if (smp_segment == 0) seg0_cycles.push_back(edge_n - 1);
    end

    // Control copy at each edge of an open window
    parents = states;
    foreach (parents[i]) begin
      model_c m;
      m = parents[i];
      if (verbose && m.copy_open && edge_n == m.copy_lo) $display("copy window %0d to %0d%s", m.copy_lo, m.copy_hi, m.copy_may_skip ? ", may be skipped" : "");
      if (m.copy_open && !reset_edge && !m.in_reset && edge_n >= m.copy_lo) begin
        if (edge_n < m.copy_hi || m.copy_may_skip) begin
          model_c child;
          child           = m.clone();
          child.copy_open = 0;
          child.copy_now  = 1;
          states.push_back(child);
          if (edge_n >= m.copy_hi) m.copy_skipped();
        end else begin
          m.copy_open = 0;
          m.copy_now  = 1;
        end
      end
    end

    foreach (states[i]) begin
      states[i].clk_edge(edge_n, t, period_ps, reset_edge, port_gated, reset_next, smp_valid, smp_ready, smp_data, smp_last,
                         smp_stage, smp_position, smp_entry, smp_segment, smp_row, judge, spawned);
    end
    foreach (spawned[i]) states.push_back(spawned[i]);
    prune();
  end

  // ==========================================================================
  // Ring register mirror
  // ==========================================================================

  // Kind of each mirrored bit: 0 known, 1 unknown, 2 + i captured bit i.
  bit [704:0] mirror_value;
  byte        mirror_kind [705];
  bit         ring_judge      = 1'b0;
  int         shifts_since_reset = 0;
  longint     ring_shifts     = 0;
  bit         last_ring_out;

  initial begin : mirror_start
    mirror_value = '0;
    foreach (mirror_kind[i]) mirror_kind[i] = 1;
  end

  // A captured flag that every state agrees on is known, which lets an
  // update follow a capture without a shift.
  function automatic int parse_mirror();
    config_c    c;
    bit [704:0] word;
    bit [1:0]   values;
    word = mirror_value;
    for (int i = 1; i < RING_BITS; i++) begin
      values = 2'b00;
      if (mirror_kind[i] >= 2) foreach (states[k]) values |= states[k].capture_allow[mirror_kind[i] - 2];
      if (values == 2'b01 || values == 2'b10) word[i] = values[1];
      else if (mirror_kind[i] != 0) fail($sformatf("bench: ring_update with ring bit %0d not known", i));
    end
    c = new(word);
    configs.push_back(c);
    if (verbose) $display("configuration %0d at %0d ps: enable %0d slope %0d start_row %0d clear %04b", configs.size() - 1, now_ps(), c.enable, int'(c.slope), c.start_row, c.clear);
    return configs.size() - 1;
  endfunction

  function automatic void do_update(longint t, bit ring_ending);
    model_c added [$];
    int     cfg;
    bit     need;
    need = 0;
    foreach (states[i]) if (states[i].pending_at(t) != 1) need = 1;
    cfg = need ? parse_mirror() : -1;
    foreach (states[i]) begin
      case (states[i].pending_at(t))
        0: states[i].accept_update(t, cfg, edge_n + 1, core_busy(), ring_ending);
        1: states[i].refuse_update(t);
        default: begin
          model_c child;
          child = states[i].clone();
          child.refuse_update(t);
          added.push_back(child);
          states[i].accept_update(t, cfg, edge_n + 1, core_busy(), ring_ending);
        end
      endcase
    end
    foreach (added[i]) states.push_back(added[i]);
  endfunction

  always @(posedge ring_clk) begin : ring_edge
    longint t;
    bit     ring_reset_edge;
    t = now_ps();
    ring_edge_ps = t;
    ring_n++;
    last_ring_out = rsmp_out;

    // Synchronized reset, as it stood before this edge. ring_rst_n is
    // read at the edge itself, since a run may switch it just before one.
    ring_reset_edge = !ring_sync;
    ring_sync       = ring_stage && !ring_fell && ring_rst_n;
    ring_stage      = ring_rst_n;
    ring_fell       = 0;

    // ring_out in the cycle before this edge
    if (ring_judge) begin
      if (mirror_kind[0] == 0 && rsmp_out != mirror_value[0]) begin
        fail($sformatf("ring_out before ring edge %0d is %0b, expected %0b", ring_n, rsmp_out, mirror_value[0]));
      end
      if (mirror_kind[0] >= 2) begin
        foreach (states[i]) states[i].check_captured(mirror_kind[0] - 2, rsmp_out, ring_n);
      end
    end

    // The first edge in reset clears the request and the ring's flags
    if (ring_reset_edge) begin
      if (ring_awake > 0) foreach (states[i]) states[i].ring_reset(t, edge_n);
      ring_awake = 0;
    end else begin
      ring_awake++;
      if (rsmp_update && stop_after != NO_STOP) pix_stop_at = edge_n + stop_after;
      if (rsmp_update) do_update(t, !ring_sync);
      if (rsmp_capture) begin
        foreach (states[i]) states[i].capture(t, ring_awake < 4);
        for (int i = 0; i < 5; i++) mirror_kind[i] = byte'(2 + i);
        ring_judge = 1;
      end else if (rsmp_shift) begin
        for (int i = 0; i < RING_BITS - 1; i++) begin
          mirror_value[i] = mirror_value[i + 1];
          mirror_kind[i]  = mirror_kind[i + 1];
        end
        mirror_value[RING_BITS - 1] = rsmp_in;
        mirror_kind[RING_BITS - 1]  = 0;
        ring_shifts++;
        shifts_since_reset++;
        if (shifts_since_reset >= RING_BITS) ring_judge = 1;
      end
    end
    prune();
  end

  // called when ring_rst_n falls
  function automatic void ring_reset_event();
    if (verbose) $display("ring_rst_n low at %0d ps, clk edge %0d", now_ps(), edge_n);
    ring_judge         = 0;
    shifts_since_reset = 0;
    ring_fell          = 1;
  endfunction

  initial begin : model_start
    model_c m;
    m = new();
    states.push_back(m);
  end

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  // Row kinds: 0 normal, 1 pixel_last early, 2 pixel_last missing,
  // 3 pixel_last one beat late, 4 a single beat with pixel_last.
  bit        pix_on         = 1'b0;
  int        pix_drop_pct   = 0;
  int        pix_every      = 1;
  int        pix_phase      = 0;
  longint    pix_hold_until = 0;
  int        pix_value      = -1;
  int        pix_kinds [$];
  bit        pix_bad        = 1'b0;
  int        pix_row_limit  = 1 << 30;
  int        pix_kind       = 0;
  bit        pix_locked     = 1'b0;
  int        pix_len        = 8;
  int        pix_last_at    = 7;
  int        pix_early_at   = 3;
  int        pix_beat       = 0;
  int        pix_rows       = 0;
  longint    pix_beats      = 0;

  function automatic void pix_choose();
    if (pix_locked) return;
    if (pix_bad) pix_kind = 4;
    else if (pix_kinds.size() > 0) pix_kind = pix_kinds[0];
    else pix_kind = 0;
    case (pix_kind)
      1:       begin pix_len = pix_early_at + 1; pix_last_at = pix_early_at; end
      2:       begin pix_len = 8; pix_last_at = -1; end
      3:       begin pix_len = 9; pix_last_at = 8; end
      4:       begin pix_len = 1; pix_last_at = 0; end
      default: begin pix_len = 8; pix_last_at = 7; end
    endcase
  endfunction

  // the decompressor starts again at beat 0 of a row
  function automatic void pix_restart();
    pix_beat   = 0;
    pix_locked = 0;
  endfunction

  function automatic bit [63:0] pix_word();
    bit [63:0] w;
    for (int i = 0; i < 16; i++) w[4 * i +: 4] = (pix_value < 0) ? rnd()[3:0] : 4'(pix_value);
    return w;
  endfunction

  initial begin : pixel_driver
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      if (pixel_valid && smp_ready) begin
        if (pix_beat == 0 && !pix_locked) begin
          pix_locked = 1;
          if (!pix_bad && pix_kinds.size() > 0) void'(pix_kinds.pop_front());
        end
        pix_beats++;
        pix_beat++;
        if (pix_beat >= pix_len) begin
          if (pix_kind != 1 && pix_kind != 4) pix_rows++;
          pix_beat   = 0;
          pix_locked = 0;
        end
        pixel_data = pix_word();
      end
      if (!rst_n && pix_beat != 0) begin
        pix_beat   = 0;
        pix_locked = 0;
      end
      pix_choose();
      pixel_last  = (pix_beat == pix_last_at);
      pixel_valid = pix_on && edge_n >= pix_hold_until && edge_n < pix_stop_at && (pix_bad || pix_rows < pix_row_limit)
                    && edge_n % pix_every == pix_phase && int'(rnd() % 100) >= pix_drop_pct;
    end
  end

  // ==========================================================================
  // Stage samples
  // ==========================================================================

  // Position in units of 1/4096000 row, so that 20 cycles a row is exact.
  localparam longint ROW_FINE = 4096 * 1000;

  bit        stage_on     = 1'b0;
  longint    stage_fine   = 0;
  longint    stage_step   = 0;
  int        stage_every  = 1;
  int        stage_count  = 0;
  int        stage_force  = 0;
  longint    stage_cycle  = -1;

  function automatic bit [31:0] fine_to_position(longint fine);
    longint q;
    q = (fine >= 0) ? fine / 1000 : -((-fine + 999) / 1000);
    return q[31:0];
  endfunction

  function automatic void stage_place(int row, real fraction);
    stage_fine = longint'(row) * ROW_FINE + longint'(fraction * real'(ROW_FINE));
  endfunction

  function automatic void stage_rate(real cycles_per_row);
    stage_step = (cycles_per_row == 0.0) ? 0 : longint'(real'(ROW_FINE) / cycles_per_row);
  endfunction

  function automatic int stage_row();
    return int'(fine_to_position(stage_fine) >> 12);
  endfunction

  initial begin : stage_driver
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      stage_fine += stage_step;
      stage_count++;
      if ((stage_on && stage_count >= stage_every) || stage_force > 0) begin
        stage_count    = 0;
        if (stage_force > 0) stage_force--;
        stage_valid    = 1'b1;
        stage_position = fine_to_position(stage_fine);
        stage_cycle    = edge_n;
      end else begin
        stage_valid    = 1'b0;
        stage_position = rnd();
      end
    end
  end

  // ==========================================================================
  // Ring stream
  // ==========================================================================

  // The bits shifted into the ring come from one stream. Mode 0 takes a
  // whole word, mode 1 lays the low PLAN_BITS of each plan entry end to
  // end, so that each further PLAN_BITS shifts present the next entry in
  // the low fields, and either continues with a repeating pattern.
  int          stream_mode   = 0;
  longint      stream_base   = 0;
  bit [704:0]  stream_word   = '0;
  bit [192:0]  stream_plan [$];
  int          stream_period = 0;
  bit [31:0]   stream_pattern = '0;

  function automatic bit stream_bit(longint index);
    longint i, j, tail;
    i = index - stream_base;
    if (stream_mode == 0) begin
      if (i < RING_BITS) return stream_word[i];
      tail = i - RING_BITS;
    end else begin
      j = i / PLAN_BITS;
      if (j < stream_plan.size()) return stream_plan[j][i % PLAN_BITS];
      tail = i - PLAN_BITS * stream_plan.size();
    end
    if (stream_period > 0) return stream_pattern[tail % stream_period];
    return hash_bit(index);
  endfunction

  function automatic void stream_fixed(bit [704:0] word);
    stream_mode   = 0;
    stream_base   = ring_shifts;
    stream_word   = word;
    stream_period = 0;
  endfunction

  function automatic void stream_plans(bit [704:0] words [$]);
    stream_mode   = 1;
    stream_base   = ring_shifts;
    stream_period = 0;
    stream_plan.delete();
    foreach (words[i]) stream_plan.push_back(words[i][192:0]);
  endfunction

  // ==========================================================================
  // Ring tasks, each from and to a drive point 2.5 ns after a ring edge
  // ==========================================================================

  localparam real RING_DRIVE = 2.5;

  longint ring_edge_ps = 0;

  task automatic ring_next();
    @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  // ring controls change only at a drive point
  task automatic ring_align();
    if (now_ps() != ring_edge_ps + longint'(RING_DRIVE * 1000.0)) ring_next();
  endtask

  task automatic ring_quiet();
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    ring_in      = rnd()[0];
  endtask

  task automatic ring_idle(int cycles);
    ring_align();
    repeat (cycles) begin
      ring_quiet();
      ring_next();
    end
  endtask

  task automatic ring_shift_bits(int count);
    longint target;
    ring_align();
    target = ring_shifts + count;
    while (ring_shifts < target) begin
      ring_shift   = 1'b1;
      ring_capture = 1'b0;
      ring_update  = 1'b0;
      ring_in      = stream_bit(ring_shifts);
      ring_next();
    end
    ring_quiet();
  endtask

  // shift until the stream index reaches the end of plan entry j
  task automatic ring_to_plan(int j);
    ring_shift_bits(int'(stream_base + longint'(PLAN_BITS * j + RING_BITS) - ring_shifts));
  endtask

  longint last_update_ps = 0;

  task automatic ring_update_now(bit with_shift = 0, bit with_capture = 0);
    ring_align();
    ring_update  = 1'b1;
    ring_shift   = with_shift;
    ring_capture = with_capture;
    ring_in      = stream_bit(ring_shifts);
    @(posedge ring_clk);
    last_update_ps = now_ps();
    #(RING_DRIVE);
    ring_quiet();
  endtask

  // capture, then shift the five status bits out
  task automatic ring_read(output bit [4:0] value, input bit with_shift = 0);
    ring_align();
    ring_capture = 1'b1;
    ring_shift   = with_shift;
    ring_update  = 1'b0;
    ring_in      = stream_bit(ring_shifts);
    ring_next();
    for (int i = 0; i < 5; i++) begin
      ring_capture = 1'b0;
      ring_shift   = 1'b1;
      ring_in      = stream_bit(ring_shifts);
      ring_next();
      value[i] = last_ring_out;
    end
    ring_quiet();
  endtask

  function automatic string flag_text(bit [4:0] v);
    return $sformatf("pending %0b underflow %0b overrun %0b framing %0b refused %0b",
                     v[0], v[1], v[2], v[3], v[4]);
  endfunction

  task automatic expect_flags(bit [4:0] mask, bit [4:0] value, string what);
    bit [4:0] seen;
    ring_read(seen);
    $display("flags %s: %s", what, flag_text(seen));
    if ((seen & mask) != (value & mask)) begin
      fail($sformatf("%s: flags read %s, expected %05b under mask %05b", what, flag_text(seen), value, mask));
    end
  endtask

  // load a whole word and send it to the core
  task automatic bring_up(bit [704:0] word);
    stream_fixed(word);
    ring_shift_bits(RING_BITS);
    ring_update_now();
    ring_idle(16);
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  // rst_n low for exactly `edges` rising edges of clk, switched at `phase`
  task automatic core_reset(int edges, real phase);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b0;
    if (verbose) $display("rst_n low at %0d ps, edge %0d", now_ps(), edge_n);
    repeat (edges) @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b1;
    if (verbose) $display("rst_n high at %0d ps, edge %0d", now_ps(), edge_n);
  endtask

  // ring_rst_n low for exactly `edges` rising edges of ring_clk
  task automatic ring_reset(int edges);
    ring_align();
    ring_rst_n = 1'b0;
    ring_reset_event();
    repeat (edges) ring_next();
    ring_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Waits and model queries
  // ==========================================================================

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.1);
  endtask

  task automatic wait_shifts(int count, int limit);
    longint start;
    start = edge_n;
    while (seg0_cycles.size() < count) begin
      wait_clk(1);
      if (edge_n - start > limit) fail($sformatf("only %0d shifts of %0d within %0d cycles", seg0_cycles.size(), count, limit));
    end
  endtask

  task automatic wait_row(int row, int limit);
    longint start;
    start = edge_n;
    while (signed20(states[0].last_row - 20'(row)) < 0) begin
      wait_clk(1);
      if (edge_n - start > limit) fail($sformatf("shift row %0d not reached within %0d cycles", row, limit));
    end
  endtask

  function automatic model_c model();
    return states[0];
  endfunction

  // Wait for a drive point from which ring_update_now updates at a ring edge
  // U such that a shift starts at or before the control copy, the third core
  // edge after U, and ends its compares more than two ring cycles after U.
  // The dose copy then waits for that shift beyond the second ring edge.
  task automatic ring_before_shift();
    real    first_edge, update_at, shift_at, copy_at;
    longint shift_edge;
    first_edge = clk_period - $floor(clk_period * 500.0) / 1000.0;
    ring_align();
    repeat (400) begin
      // ring_update_now aligns again, which costs a ring cycle when the
      // rounded time is off the drive point
      update_at = ring_phase + real'(ring_n) * ring_period;
      if (now_ps() != ring_edge_ps + longint'(RING_DRIVE * 1000.0)) update_at += ring_period;
      shift_edge = model().last_start + SHIFT_CYCLES;
      while (first_edge + real'(shift_edge - 1) * clk_period < update_at) shift_edge += SHIFT_CYCLES;
      shift_at = first_edge + real'(shift_edge - 1) * clk_period;
      copy_at  = first_edge + ($floor((update_at - first_edge) / clk_period) + 3.0) * clk_period;
      if (shift_at <= copy_at && shift_at + real'(SHIFT_CYCLES) * clk_period > update_at + 2.0 * ring_period + 0.3 * clk_period) return;
      ring_next();
    end
    fail("bench: no ring edge found just before a shift");
  endtask

  // no update is pending in any model state
  task automatic wait_not_pending();
    bit busy;
    ring_align();
    do begin
      busy = 0;
      foreach (states[i]) if (value_in(states[i].pending, now_ps(), now_ps()) != 0) busy = 1;
      if (busy) ring_next();
    end while (busy);
  endtask

  function automatic void expect_quiet(string what, bit underflow, bit overrun, bit framing);
    foreach (states[i]) begin
      if (underflow && states[i].stat_underflow != 0) fail($sformatf("%s: %0d underflow segments", what, states[i].stat_underflow));
      if (overrun && states[i].stat_overrun != 0) fail($sformatf("%s: %0d overrun shifts", what, states[i].stat_overrun));
      if (framing && states[i].stat_framing != 0) fail($sformatf("%s: %0d framing errors", what, states[i].stat_framing));
    end
  endfunction

  // ==========================================================================
  // Configuration fields
  // ==========================================================================

  function automatic int rows_to_slope(real rows);
    return int'($floor(rows * 4096.0));
  endfunction

  localparam int SLOPE_MAX = (1 << 18) - 1;
  localparam int SLOPE_MIN = -(1 << 18);

  function automatic bit [127:0] ramp(int base, int step);
    bit [127:0] t;
    int         v;
    for (int s = 0; s < 16; s++) begin
      v = base + step * s;
      if (v > 255) v = 255;
      t[8 * s +: 8] = 8'(v);
    end
    return t;
  endfunction

  function automatic bit [511:0] dither_random();
    bit [511:0] d;
    for (int c = 0; c < 128; c++) d[4 * c +: 4] = rnd()[3:0];
    return d;
  endfunction

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // rst_n low for `edges` clk cycles and over the first two ring edges
  task automatic power_up_core(int edges, longint ring_start);
    repeat (edges) @(posedge clk);
    while (ring_n < ring_start + 2) @(posedge clk);
    #(clk_period * 0.25);
    rst_n = 1'b1;
  endtask

  // The ring's request starts in any state and clears only at the second
  // ring edge in reset, so rst_n is held past that edge to keep the core
  // from copying a configuration that was never written.
  task automatic power_up();
    longint ring_start;
    #0.3;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_event();
    ring_start = ring_n;
    fork
      power_up_core(8, ring_start);
      begin
        repeat (5) ring_next();
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(4);
  endtask

  // both resets together at their minimum lengths
  task automatic power_up_minimum();
    longint ring_start;
    #0.3;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_event();
    ring_start = ring_n;
    fork
      power_up_core(4, ring_start);
      begin
        repeat (4) ring_next();
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(4);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    bit [704:0] word;
    int         start_row, most, least, gap;
    start_row = 74565 + seed % 97;
    word = ring_word(1, 20'(start_row), 20'd20000, rows_to_slope(7.3), ramp(20, 13), dither_random(), 4'b0000);
    stage_place(start_row - 196, 0.37);
    stage_on = 1;
    pix_on   = 1;
    bring_up(word);
    stage_rate(20.0);
    seg0_cycles.delete();
    wait_shifts(430, 430 * 20 + 500);
    most  = 0;
    least = 1 << 30;
    for (int i = 5; i < seg0_cycles.size(); i++) begin
      gap = int'(seg0_cycles[i] - seg0_cycles[i - 1]);
      if (gap > most) most = gap;
      if (gap < least) least = gap;
    end
    $display("shift interval %0d to %0d cycles over %0d shifts", least, most, seg0_cycles.size());
    $display("FIGURE shift_cycles %0d", most);
    expect_flags(5'b11111, 5'b00000, "after the workload");
    expect_quiet("workload", 1, 1, 1);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    bit [704:0] words [$];
    int         start_row, row, most, latency;
    longint     sent, beats_before;
    int         edges_before;
    start_row = 50000 + seed % 31;
    words.push_back(ring_word(1, 20'(start_row), 20'd400, rows_to_slope(61.25), ramp(30, 11), '0, 4'b0000));
    words.push_back(ring_word(0, 20'(start_row), 20'd400, rows_to_slope(61.25), ramp(30, 11), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'd0, rows_to_slope(61.25), ramp(0, 0), '0, 4'b0000));
    words.push_back(ring_word(0, 20'(start_row), 20'd0, rows_to_slope(61.25), ramp(0, 0), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'd6, 0, ramp(0, 3), '0, 4'b0000));
    stream_plans(words);
    stage_on = 0;
    pix_on   = 1;
    ring_shift_bits(RING_BITS);
    ring_update_now();
    ring_idle(16);
    wait_clk(40);
    row  = start_row - LEAD_IN;
    most = 0;
    for (int i = 0; i < 24; i++) begin
      wait_clk(rnd_range(22, 50));
      if (i % 6 == 4) begin
        // same row, new phase: nothing starts
        stage_place(row, real'(rnd_range(0, 99)) / 100.0);
        stage_force = 1;
        wait_clk(14);
        continue;
      end
      if (i % 6 == 5) begin
        // a stage that moved back starts nothing
        stage_place(row - rnd_range(1, 40), 0.5);
        stage_force = 1;
        wait_clk(14);
        continue;
      end
      stage_place(row + 1, real'(rnd_range(0, 99)) / 100.0);
      stage_force = (i % 6 == 3) ? 2 : 1;
      #(clk_period * 0.2);
      sent = stage_cycle;
      if (i % 6 == 2) begin
        // a second row while the first shift runs waits for its 20 cycles
        wait_clk(rnd_range(3, 12));
        stage_place(row + 2, real'(rnd_range(0, 99)) / 100.0);
        stage_force = 1;
        row++;
      end
      wait_clk(30);
      latency = -1;
      foreach (seg0_cycles[k]) begin
        if (latency < 0 && seg0_cycles[k] >= sent) latency = int'(seg0_cycles[k] - sent);
      end
      if (latency < 0) fail($sformatf("no entry row after the sample in cycle %0d", sent));
      if (latency > most) most = latency;
      row++;
    end
    $display("FIGURE sample_latency_cycles %0d", most);
    expect_quiet("latency", 0, 1, 1);

    // an exposure of no image rows takes no beat
    ring_to_plan(1);
    ring_update_now();
    ring_idle(16);
    beats_before = pix_beats;
    ring_to_plan(2);
    stage_place(start_row - 200, 0.3);
    stage_rate(20.0);
    stage_on = 1;
    ring_update_now();
    wait_clk(400);
    if (model().image_rows != 0 || !model().enable) fail("bench: the empty exposure did not start");
    if (pix_beats != beats_before) fail("a pixel beat was taken in an exposure of no image rows");

    // A six-row exposure whose row past the end still holds a row of the
    // first exposure, which must read as zero. Sparse samples give group 0
    // a phase other than 0.
    ring_to_plan(3);
    ring_update_now();
    ring_to_plan(4);
    stage_place(start_row - 197, 0.3);
    stage_every = 11;
    edges_before = model().stat_edge;
    ring_update_now();
    wait_row(start_row + 22, 240 * 20);
    if (model().stat_edge - edges_before < 64) fail("bench: the end of the six-row image was not read");
  endtask

  // ==========================================================================
  // Run: pixel_gaps
  // ==========================================================================

  task automatic run_pixel_gaps();
    bit [704:0] word;
    int         start_row, next, gaps, dip, low, final_ahead, gap;
    start_row = 70000 + seed % 53;
    word = ring_word(1, 20'(start_row), 20'd3000, rows_to_slope(63.5), ramp(40, 10), dither_random(), 4'b0000);
    stage_place(start_row - 197, 0.2);
    stage_on = 1;
    pix_on   = 0;
    bring_up(word);
    pix_on = 1;
    wait_clk(120);
    stage_rate(20.0);
    seg0_cycles.delete();
    gaps = 0;
    low  = 1 << 30;
    next = pix_rows + rnd_range(8, 14);
    while (seg0_cycles.size() < 150) begin
      wait_clk(1);
      if (seg0_cycles.size() > 3 && model().lookahead < low) low = model().lookahead;
      if (pix_rows >= next) begin
        gap            = rnd_range(40, 100);
        pix_hold_until = edge_n + gap;
        gaps++;
        next = pix_rows + rnd_range(8, 14);
      end
    end
    pix_hold_until = 0;
    wait_shifts(280, 3000);
    final_ahead = model().lookahead;
    $display("%0d pixel gaps, lookahead at least %0d rows, %0d rows at the end", gaps, low, final_ahead);
    if (gaps < 10) fail("bench: too few pixel gaps");
    if (final_ahead < 100) fail($sformatf("lookahead did not recover: %0d rows", final_ahead));
    expect_quiet("pixel_gaps", 1, 1, 1);
    expect_flags(5'b11111, 5'b00000, "after the pixel gaps");

    run_pixel_offers();
  endtask

  // ==========================================================================
  // Run: pixel_gaps, one-cycle offers
  // ==========================================================================

  // The decompressor offers a beat in one cycle of every two or four and
  // drops pixel_valid in the others, taken or not. pixel_ready must stay up
  // through the eighth beat of a row that ends the image or fills the last
  // free row buffer, since an even offer period that meets a ready low in
  // every other cycle never delivers that beat.
  task automatic run_pixel_offers();
    bit [704:0] words [$];
    int         periods [4] = '{2, 2, 4, 4};
    int         start_row, image_rows, rows_before, free_before, rate, parked_rows;
    longint     start;

    // Off and on again for each exposure, with the flags kept
    start_row  = 60000 + seed % 29;
    image_rows = 5;
    for (int i = 0; i < 5; i++) begin
      words.push_back(ring_word(0, 20'(start_row), 20'(image_rows), 0, ramp(35, 12), '0, 4'b0000));
      if (i < 4) words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), 0, ramp(35, 12), '0, 4'b0000));
    end
    words.push_back(ring_word(1, 20'(start_row), 20'd3000, SLOPE_MAX, ramp(35, 12), '0, 4'b0000));
    stream_plans(words);
    stage_rate(0.0);
    stage_every = 1;
    stage_on    = 1;

    // Image end: five rows, slope 0, the stage run up at 20 cycles a row
    for (int i = 0; i < 4; i++) begin
      note = $sformatf("offers every %0d cycles from cycle %0d, image end", periods[i], i % 2);
      ring_to_plan(2 * i);
      ring_update_now();
      ring_idle(16);
      pix_on = 0;
      pix_restart();
      stage_place(start_row - 196, 0.3);

      ring_to_plan(2 * i + 1);
      pix_every   = periods[i];
      pix_phase   = i % 2;
      rows_before = pix_rows;
      free_before = model().stat_last_free;
      pix_on      = 1;
      ring_update_now();
      ring_idle(16);
      stage_rate(20.0);
      wait_row(start_row + image_rows + 16, 240 * 20);
      stage_rate(0.0);
      $display("offers every %0d cycles from cycle %0d: %0d of %0d image rows taken, %0d into the last free buffer",
               periods[i], i % 2, model().taken, image_rows, model().stat_last_free - free_before);
      if (model().taken != image_rows || pix_rows - rows_before != image_rows) begin
        fail($sformatf("%0d of %0d image rows taken", model().taken, image_rows));
      end
    end

    // Last free buffer: the stall rule holds row 112 while the stage is
    // parked, and then lets one row through each shift. The stage moves
    // slower than the offers deliver rows, so both buffers stay in use.
    note = "offers every 2 cycles from cycle 0, stall rule";
    ring_to_plan(8);
    ring_update_now();
    ring_idle(16);
    pix_on = 0;
    pix_restart();
    stage_place(start_row - 194, 0.5);
    ring_to_plan(9);
    pix_every = 2;
    pix_phase = 0;
    pix_on    = 1;
    ring_update_now();
    ring_idle(16);
    parked_rows = STALL_AHEAD + 1 - LEAD_IN;
    start       = edge_n;
    while (model().taken < parked_rows + 2 && edge_n - start < 20 * parked_rows) wait_clk(1);
    wait_clk(100);
    $display("stage parked: %0d rows written, %0d taken", model().written, model().taken);
    if (model().written != parked_rows || model().taken != parked_rows + 2) begin
      fail($sformatf("%0d rows written and %0d taken with the stage parked, expected %0d and %0d",
                     model().written, model().taken, parked_rows, parked_rows + 2));
    end
    for (int i = 0; i < 4; i++) begin
      note        = $sformatf("offers every %0d cycles from cycle %0d, stall rule", periods[i], i % 2);
      pix_every   = periods[i];
      pix_phase   = i % 2;
      rate        = 10 * periods[i];
      free_before = model().stat_last_free;
      stage_rate(real'(rate));
      wait_clk(16 * rate);
      $display("offers every %0d cycles from cycle %0d with the stage at %0d cycles a row: %0d rows into the last free buffer",
               periods[i], i % 2, rate, model().stat_last_free - free_before);
      if (model().stat_last_free - free_before < 12) fail("bench: too few rows filled the last free buffer");
    end
    note = "";
    stage_rate(0.0);
    pix_every = 1;
    pix_phase = 0;
    expect_quiet("pixel offers", 1, 1, 1);
    expect_flags(5'b11111, 5'b00000, "after the one-cycle offers");
  endtask

  // ==========================================================================
  // Run: start_row
  // ==========================================================================

  task automatic run_start_row();
    bit [704:0] word;
    int         start_row, image_rows, missing;
    start_row  = 20'h9A3C5 - seed % 17;
    image_rows = 24;
    word = ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(63.75), ramp(30, 12), dither_random(), 4'b0000);
    stage_place(start_row - 200, 0.61);
    stage_on = 1;
    pix_on   = 1;
    bring_up(word);
    stage_rate(20.0);
    wait_row(start_row + image_rows + 16, 260 * 20);
    if (model().stat_first_row != start_row - LEAD_IN + 1) begin
      fail($sformatf("bench: first shift row %0d, expected %0d", model().stat_first_row, start_row - LEAD_IN + 1));
    end
    missing = 0;
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < image_rows; k++) begin
        if (model().seen[g][k] != 16'hFFFF) begin
          missing++;
          $display("image row %0d of group %0d read by segments %04h only", k, g, model().seen[g][k]);
        end
      end
    end
    if (missing != 0) fail($sformatf("%0d image rows were not read by all 16 segments", missing));
    $display("every image row read by all 16 segments of every group, first shift for stage row start_row - 193");
    expect_quiet("start_row", 1, 1, 1);
    expect_flags(5'b11111, 5'b00000, "after the exposure");
  endtask

  // ==========================================================================
  // Run: stage_motion
  // ==========================================================================

  task automatic run_stage_motion();
    bit [704:0] word;
    int         start_row, first;
    start_row = 300000 + seed % 41;
    word = ring_word(1, 20'(start_row), 20'd5000, rows_to_slope(-10.25), ramp(35, 12), dither_random(), 4'b0000);
    stage_place(start_row - 195, 0.6);
    stage_on = 1;
    pix_on   = 0;
    bring_up(word);

    // The decompressor starts 150 shifts into the lead-in, when the room
    // under the stall rule is above 256 rows.
    fork
      begin
        while (model().stat_shifts < 150) wait_clk(1);
        pix_on = 1;
      end
    join_none

    // 20 cycles a row, a sample in every cycle
    stage_rate(20.0);
    first = start_row - LEAD_IN;
    wait_row(first + 40, 60 * 20);
    expect_flags(5'b00100, 5'b00000, "40 rows at 20 cycles a row");

    // 19.9 cycles a row: d reaches 2 only after about 200 rows
    stage_rate(19.9);
    first = int'(model().last_row);
    wait_row(first + 100, 120 * 20);
    if (model().stat_overrun != 0) fail("bench: overrun within 100 rows at 19.9 cycles a row");
    expect_flags(5'b00100, 5'b00000, "100 rows at 19.9 cycles a row");
    while (model().stat_overrun == 0) begin
      wait_clk(20);
      if (signed20(model().last_row - 20'(first)) > 260) fail("bench: no overrun within 260 rows at 19.9 cycles a row");
    end
    $display("overrun after %0d rows at 19.9 cycles a row", signed20(model().last_row - 20'(first)));
    wait_clk(200);
    expect_flags(5'b00100, 5'b00100, "when d reached 2");

    // skipped rows: catch-up shifts with d of 2 and more, after samples
    // arriving while they are delayed
    stage_rate(20.0);
    wait_clk(300);
    stage_fine += 2 * ROW_FINE;
    wait_clk(400);
    stage_fine += 5 * ROW_FINE + ROW_FINE / 3;
    wait_clk(600);

    // backwards and forwards again
    stage_rate(-20.0);
    wait_clk(600);
    stage_rate(20.0);
    wait_clk(1000);

    // sparse samples, then a jump with samples every 7 cycles
    stage_every = 13;
    wait_clk(600);
    stage_every = 7;
    stage_fine += 4 * ROW_FINE;
    wait_clk(500);
    stage_every = 1;
    wait_clk(300);
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic run_ring();
    bit [704:0] words [$];
    bit [4:0]   seen;
    int         row_a, row_d;
    row_a = 200000 + seed % 29;
    row_d = 300000 + seed % 31;
    words.push_back(ring_word(1, 20'(row_a), 20'd4000, rows_to_slope(63.0), ramp(10, 14), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(row_a), 20'd4000, rows_to_slope(-15.25), ramp(60, 9), '0, 4'b0000));
    words.push_back(ring_word(0, 20'(row_a & ~1), 20'd4000, rows_to_slope(3.0), ramp(5, 5), '0, 4'b1111));
    words.push_back(ring_word(1, 20'(row_d), 20'd200, rows_to_slope(63.75), ramp(30, 12), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(row_d), 20'd200, rows_to_slope(40.0), ramp(20, 10), '0, 4'b0010));
    stream_plans(words);
    stage_place(row_a - 196, 0.3);
    stage_on = 1;
    pix_on   = 0;

    // first configuration, then shifting again right after the update; the
    // pixel stream starts late and the stage skips rows, for underflow and
    // overrun
    ring_shift_bits(RING_BITS);
    ring_update_now();
    stage_rate(20.0);
    fork
      ring_to_plan(1);
      begin
        wait_clk(300);
        pix_on = 1;
        wait_clk(400);
        stage_fine += 3 * ROW_FINE;
      end
    join

    // update with capture in the same cycle, then an update while pending
    ring_update_now(0, 1);
    ring_update_now();
    ring_shift_bits(100);
    ring_read(seen, 1);
    $display("flags after a refused update: %s", flag_text(seen));
    if (seen != 5'b10110) fail("underflow, overrun and refused not all reported, or still pending");

    // update with shift in the same cycle, clearing enable and every flag
    ring_to_plan(2);
    ring_update_now(1, 0);
    ring_idle(3);
    stage_rate(0.0);
    stage_place(row_d - LEAD_IN, 0.5);
    pix_on = 0;
    pix_restart();

    // a second update while the stage is parked, pending two ring cycles on
    ring_to_plan(3);
    ring_update_now();
    ring_idle(1);
    ring_read(seen);
    if (seen[0] != 1) fail("no pending update two ring cycles after ring_update");
    ring_shift_bits(30);
    ring_read(seen);
    $display("flags with the stage parked: %s", flag_text(seen));
    if (seen != 5'b00000) fail("updates with the stage parked left a flag or a pending update");

    // a flag that sets between capture and update stays reported
    stage_rate(20.0);
    ring_to_plan(4);
    if (model().underflow.new_value != 1) fail("bench: no underflow before the update");
    ring_update_now();
    ring_shift_bits(20);
    ring_read(seen);
    $display("flags after the update: %s", flag_text(seen));
    if (seen[1] != 1) fail("underflow set between capture and update was lost");
    pix_on = 1;
    wait_clk(400);
  endtask

  // ==========================================================================
  // Run: config_rate
  // ==========================================================================

  task automatic run_config_rate();
    bit [704:0] words [$];
    int         start_row, distinct;
    longint     t0;
    longint     at [6] = '{0, 2100, 4200, 6300, 9000, 11000};
    start_row = 100000 + seed % 37;
    words.push_back(ring_word(1, 20'(start_row), 20'd3000, SLOPE_MAX, ramp(25, 13), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'd3000, rows_to_slope(62.5), ramp(40, 11), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'd3000, SLOPE_MAX, ramp(10, 15), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'd3000, SLOPE_MAX, ramp(50, 8), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'd3000, SLOPE_MIN, ramp(30, 12), '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'd3000, rows_to_slope(13.7), ramp(20, 14), '0, 4'b0000));
    stream_plans(words);
    stage_place(start_row - 197, 0.45);
    stage_on = 1;
    pix_on   = 1;
    ring_shift_bits(RING_BITS);
    ring_update_now();
    t0 = now_ps() / 1000;
    stage_rate(20.0);
    for (int j = 1; j < 6; j++) begin
      ring_to_plan(j);
      while (now_ps() / 1000 < t0 + at[j]) ring_idle(1);
      if (j == 4 && signed20(model().last_row + 20'd1 - 20'(start_row)) < 207) begin
        fail("bench: the buffer has not wrapped before the slope switch");
      end
      ring_update_now();
    end
    ring_idle(100);
    distinct = 0;
    begin
      model_c m;
      m = model();
      foreach (m.cfg_shifts[id]) begin
        $display("configuration %0d used by %0d shifts", id, m.cfg_shifts[id]);
        distinct++;
      end
    end
    if (distinct < 6) fail($sformatf("only %0d configurations reached the shifts", distinct));

    // Group 3 at slope -64 reads segment 15 exactly 512 rows behind W,
    // the oldest row that presence still allows.
    $display("%0d group segments read a row 512 rows behind the last written", model().stat_far);
    if (model().stat_far == 0) fail("bench: no read at the 512-row limit of the skew buffer");
    expect_quiet("config_rate", 1, 1, 1);
    expect_flags(5'b01111, 5'b00000, "after the configuration updates");
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================


  task automatic run_errors();
    bit [704:0] words [$];
    bit [4:0]   seen;
    int         start_row, image_rows;
    int         sweep [12] = '{-6, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 24};
    bit [127:0] thresholds;
    start_row  = 400000 + seed % 43;
    image_rows = 40;
    for (int s = 0; s < 16; s++) thresholds[8 * s +: 8] = 8'(s / 2);
    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(2.25), thresholds, '0, 4'b0000));
    stream_plans(words);

    // After the first word the ring holds the pattern 1, 0, 0, 1, 0 from
    // bit 0 on. Five shifts keep it, so a status read between updates
    // leaves the same configuration, which clears framing only.
    stream_period  = 5;
    stream_pattern = 32'b01001;
    stage_place(start_row - 196, 0.15);
    stage_on      = 1;
    pix_on        = 1;
    pix_early_at  = 3;
    pix_kinds     = '{0, 1, 0, 2, 3, 0, 1, 0};
    pix_row_limit = 15;
    ring_shift_bits(RING_BITS);
    ring_update_now();
    stage_rate(20.0);

    // overrun from skipped rows
    wait_row(start_row - 60, 200 * 20);
    stage_fine += 3 * ROW_FINE;

    // underflow while rows from 15 on are held back
    wait_row(start_row + 10, 80 * 20);
    if (model().stat_underflow == 0) fail("bench: the held-back rows caused no underflow");

    // every group reads past the end of the image before its last row
    // arrives, so each segment beside the row outside the image is blank
    pix_row_limit = image_rows - 1;
    wait_row(start_row + image_rows + 17, 70 * 20);
    stage_rate(0.0);
    $display("%0d group segments wholly outside with dither above threshold, %0d with one row outside, %0d of them late",
             model().stat_outside, model().stat_edge, model().stat_late_edge);
    if (model().stat_outside == 0 || model().stat_edge == 0 || model().stat_late_edge < 64) begin
      fail("bench: blanking cases not reached");
    end
    ring_shift_bits(60);
    ring_read(seen);
    $display("flags after the errors: %s", flag_text(seen));
    if (seen[3:1] != 3'b111 || seen[4] != 0) fail("underflow, overrun and framing not all reported");

    // framing beats around an update that clears framing
    ring_to_plan(1);
    foreach (sweep[i]) begin
      pix_bad     = 1;
      pix_stop_at = NEVER;
      wait_clk(rnd_range(10, 16));
      if (sweep[i] < 0) begin
        pix_stop_at = edge_n;
        wait_clk(-sweep[i]);
        ring_update_now();
      end else begin
        stop_after = sweep[i];
        ring_update_now();
        stop_after = NO_STOP;
      end
      ring_idle(16);
      ring_read(seen);
      $display("framing beats to %0d edges after the update: %s", sweep[i], flag_text(seen));
      if (seen[2:1] != 2'b11) fail("an update that clears framing only cleared another flag");
      if (sweep[i] < 0 && seen[3] != 0) fail("framing not cleared by its clear bit");
      if (sweep[i] > 20 && seen[3] != 1) fail("framing set after its clear was lost");
      pix_bad = 0;
    end
    pix_stop_at   = NEVER;
    pix_row_limit = image_rows;
    wait_clk(200);

    run_one_group_underflow();
  endtask

  // ==========================================================================
  // Run: errors, underflow in one group
  // ==========================================================================

  // The last image row is held back, and the groups lie 32 rows apart, so
  // they reach the missing row 32 shifts apart and each reads it in 17
  // shifts. At a slope of +32 group 3 finds it missing while the other three
  // read present rows, and then group 2 while group 3 is past the image. At
  // -32 the order turns round for groups 0 and 1. Since the rows of a group
  // lie between those of its neighbours, group 1 or 2 can miss a row alone
  // only beside a group that is wholly outside the image.
  task automatic run_one_group_underflow();
    bit [704:0] words [$];
    bit [127:0] thresholds;
    int         start_row, image_rows, group, slope_rows, first;
    int         lone, present, underflow_before, lone_before, present_before;
    int         order [4] = '{3, 2, 0, 1};
    start_row  = 420000 + seed % 41;
    image_rows = 150;
    thresholds = ramp(24, 6);
    words.push_back(ring_word(0, 20'(start_row), 20'(image_rows), 0, thresholds, '0, 4'b1111));
    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(32.0), thresholds, '0, 4'b0000));
    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(32.0), thresholds, '0, 4'b0001));
    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(-32.0), thresholds, '0, 4'b0001));
    words.push_back(ring_word(1, 20'(start_row), 20'(image_rows), rows_to_slope(-32.0), thresholds, '0, 4'b0001));
    words.push_back(ring_word(0, 20'(start_row), 20'(image_rows), 0, thresholds, '0, 4'b1111));
    stream_plans(words);

    // Stop any exposure and clear every flag
    stage_rate(0.0);
    ring_to_plan(0);
    ring_update_now();
    ring_idle(16);
    pix_on = 0;
    pix_restart();
    pix_kinds.delete();
    pix_bad        = 0;
    pix_value      = -1;
    pix_drop_pct   = 0;
    pix_hold_until = 0;
    pix_stop_at    = NEVER;

    // Exposure with every image row but the last
    ring_to_plan(1);
    stage_place(start_row - 196, 0.37);
    stage_every   = 1;
    stage_on      = 1;
    pix_row_limit = pix_rows + image_rows - 1;
    pix_on        = 1;
    ring_update_now();
    ring_idle(16);

    for (int i = 0; i < 4; i++) begin
      group      = order[i];
      slope_rows = (i < 2) ? 32 : -32;
      first      = start_row + image_rows - 2 - slope_rows * group;

      // Parked short of the first shift that reads the missing row
      stage_rate(20.0);
      wait_row(first - 3, (first - int'(model().last_row)) * 20 + 400);
      stage_rate(0.0);
      wait_clk(60);
      expect_flags(5'b11111, 5'b00000, $sformatf("before the underflow of group %0d", group));

      note             = $sformatf("the one-group underflow of group %0d", group);
      underflow_before = model().stat_underflow;
      lone_before      = model().stat_lone[group];
      present_before   = model().stat_lone_present[group];
      stage_rate(20.0);
      wait_row(first + 17, 25 * 20);
      stage_rate(0.0);
      wait_clk(60);
      lone    = model().stat_lone[group] - lone_before;
      present = model().stat_lone_present[group] - present_before;
      $display("%0d segments with underflow in group %0d alone, %0d of them with the other three groups present",
               lone, group, present);
      if (lone == 0) fail($sformatf("bench: no segment with underflow in group %0d alone", group));
      if (model().stat_underflow - underflow_before != lone) fail("bench: underflow in more than one group");
      if ((group == 0 || group == 3) && present == 0) fail("bench: the other three groups did not read present rows");
      expect_flags(5'b11111, 5'b00010, $sformatf("after the underflow of group %0d", group));
      note = "";

      // Clear underflow, and turn the slope round after group 2
      ring_to_plan(i + 2);
      ring_update_now();
      ring_idle(16);
    end
    pix_on = 0;
    wait_clk(100);
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  int core_row = 150000;

  task automatic reset_in_beat(int index);
    int  beat, variant;
    beat    = index % 8;
    variant = index % 3;
    repeat (400) begin
      wait_clk(1);
      #(clk_period * 0.2);
      if (pixel_valid && pixel_ready && pix_beat == beat) break;
    end
    if (variant != 2) begin
      stage_rate(0.0);
      stage_place(core_row - 150, 0.5);
      stage_on = 1;
    end
    #(clk_period * real'(rnd_range(0, 40)) / 100.0);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(clk_period * 0.1);
    if (variant == 1) stage_on = 0;
    if (variant == 2) begin
      stage_place(core_row - 197, 0.3);
      stage_rate(20.0);
    end
    #(clk_period * 0.4);
    rst_n = 1'b1;
    wait_clk(2);
    if (variant == 0) stage_on = 0;
    if (variant == 1) stage_force = 1;
    wait_clk(220);
    if (variant != 2) begin
      stage_place(core_row - 196, 0.7);
      stage_rate(20.0);
      stage_on = 1;
    end
    $display("core reset %0d at beat %0d, access variant %0d", index, beat, variant);
  endtask

  task automatic run_reset_core();
    bit [704:0] words [$];
    real        slopes [6] = '{63.0, 58.25, 61.5, -20.0, 62.75, 55.0};
    bit [4:0]   seen;
    int         count;
    longint     release_ps;
    core_row = 150000 + seed % 47;
    for (int j = 0; j < 6; j++) begin
      words.push_back(ring_word(1, 20'(core_row), 20'd5000, rows_to_slope(slopes[j]), ramp(15 + 7 * j, 12 - j), '0,
                                (j == 5) ? 4'b1000 : 4'b0000));
    end
    stream_plans(words);
    stage_place(core_row - 196, 0.2);
    stage_on     = 1;
    pix_on       = 1;
    pix_drop_pct = 10;
    ring_shift_bits(RING_BITS);
    ring_update_now();
    ring_idle(16);
    stage_rate(20.0);
    count = 0;
    for (int j = 1; j <= 4; j++) begin
      fork
        ring_to_plan(j);
        begin
          for (int r = 0; r < 2; r++) begin
            wait_clk(rnd_range(250, 450));
            reset_in_beat(count);
            count++;
          end
        end
      join

      // the reload request against an update of a new configuration
      stage_place(core_row - 196, 0.4);
      core_reset(4, 0.35);
      release_ps = now_ps();
      while (now_ps() < release_ps + longint'((j - 1) * 13 + rnd_range(0, 9)) * 1000) #0.1;
      ring_next();
      ring_update_now();
      $display("update %0d ns after the core reset ended", (last_update_ps - release_ps) / 1000);
      ring_idle(20);
      wait_clk(400);
    end

    // rst_n held for 2 us while the ring shifts and takes an update, which
    // clears refused and which the core copies after release
    note = "an update while rst_n is held low";
    stage_place(core_row - 196, 0.9);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    ring_to_plan(5);
    ring_update_now();
    ring_idle(2);
    ring_read(seen);
    $display("flags after the update in reset: %s", flag_text(seen));
    if (seen[4] != 0) fail("the update while rst_n was low was refused");
    ring_idle(12);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_clk(600);
    if (model().core_cfg != configs.size() - 1) fail("the update while rst_n was low was not copied");
    note = "";

    // first stage sample after a core reset
    sample_after_reset(2, 0);
    sample_after_reset(3, 1);

    // A new plan, since the status read above has shifted the ring. At the
    // largest slope group 3 exposes image rows from the first shifts after
    // each reset.
    words.delete();
    words.push_back(ring_word(1, 20'(core_row), 20'd5000, SLOPE_MAX, ramp(20, 12), dither_random(), 4'b0000));
    stream_plans(words);
    ring_to_plan(0);

    // core reset in each cycle of an update and of a reload
    reset_in_copy(50);
    reset_in_reload(100);
  endtask

  // One sample at the second or third edge after a core reset of minimum
  // length. The stage stands one row past the reload's first shift row, so
  // a sample that is taken gives exactly one shift.
  task automatic sample_after_reset(int release_edge, int shifts);
    int shifts_before;
    stage_on = 0;
    stage_rate(0.0);
    stage_place(core_row - 193, 0.45);
    wait_clk(30);
    core_reset(4, 0.5);
    if (release_edge == 3) begin
      @(posedge clk);
      #(clk_period * 0.5);
    end
    stage_force = 1;
    shifts_before = model().stat_shifts;
    wait_clk(600);
    $display("sample at edge %0d after the core reset: %0d shifts", release_edge, model().stat_shifts - shifts_before);
    if (model().stat_shifts - shifts_before != shifts) begin
      fail($sformatf("bench: %0d shifts after a sample at edge %0d, expected %0d", model().stat_shifts - shifts_before, release_edge, shifts));
    end
  endtask

  // rst_n for 4 cycles, starting offset core cycles after the ring edge
  // that takes an update
  task automatic reset_in_copy(int last);
    for (int offset = 0; offset <= last; offset++) begin
      stage_place(core_row - 196, 0.4);
      stage_rate(20.0);
      stage_on = 1;
      wait_not_pending();
      ring_update_now();
      while (now_ps() < last_update_ps + longint'(offset) * period_ps) #0.1;
      core_reset(4, 0.3);
      wait_clk(220);
    end
    $display("core reset in each of %0d cycles after an update", last + 1);
  endtask

  // a second rst_n of 4 cycles, offset cycles after the first has ended
  task automatic reset_in_reload(int last);
    for (int offset = 0; offset <= last; offset++) begin
      stage_place(core_row - 196, 0.6);
      wait_not_pending();
      core_reset(4, 0.3);
      wait_clk(offset);
      core_reset(4, 0.3);
      wait_clk(220);
    end
    $display("core reset in each of %0d cycles after a core reset", last + 1);
  endtask

  // ==========================================================================
  // Run: reset_ring
  // ==========================================================================

  task automatic run_reset_ring();
    bit [704:0] words [$];
    bit [4:0]   seen;
    real        slopes [4] = '{30.0, -25.5, 60.25, -50.0};
    int         start_row, offset;
    start_row = 250000 + seed % 19;
    for (int j = 0; j < 4; j++) begin
      words.push_back(ring_word(1, 20'(start_row), 20'd4000, rows_to_slope(slopes[j]), ramp(20 + 9 * j, 11), '0, 4'b0000));
    end
    stream_plans(words);
    stage_place(start_row - 196, 0.8);
    stage_on = 1;
    pix_on   = 1;
    ring_shift_bits(RING_BITS);
    ring_update_now();
    ring_idle(16);
    stage_rate(20.0);
    for (int k = 1; k <= 3; k++) begin
      ring_to_plan(k);
      ring_update_now();
      offset = 3 * k - 2 + rnd_range(0, 1);
      ring_idle(offset);

      // Every control held high in reset and at the two edges after it. The
      // first edge after the fall still acts, so its capture wins over the
      // shift and its update is taken only when nothing is pending.
      ring_shift   = 1'b1;
      ring_update  = 1'b1;
      ring_capture = 1'b1;
      ring_rst_n   = 1'b0;
      ring_reset_event();
      repeat (4) ring_next();
      ring_rst_n = 1'b1;
      repeat (2) ring_next();
      ring_quiet();
      ring_idle(2);
      $display("ring reset %0d ring cycles into the update handshake", offset);

      // the ring still holds plan entry k, unshifted, with the flags
      // captured at that edge in bits 4 to 0
      ring_update_now();
      ring_idle(16);
      ring_read(seen);
      $display("flags after the ring reset: %s", flag_text(seen));
      if (seen[4] != 0 || seen[0] != 0) fail("ring reset left refused or pending set");
      wait_clk(200);
    end

    // A new plan, since each status read has shifted the ring by five bits
    words.delete();
    for (int j = 0; j < 5; j++) begin
      words.push_back(ring_word(1, 20'(start_row), 20'd4000, rows_to_slope(slopes[j % 4]), ramp(60 - 11 * j, 9 + j), '0, 4'b0000));
    end
    stream_plans(words);
    ring_to_plan(0);

    // ring reset of minimum length in each ring cycle of an update
    for (int offset = 0; offset <= 13; offset++) begin
      wait_not_pending();
      ring_update_now();
      ring_idle(offset);
      ring_reset(4);
      ring_idle(4);
    end
    $display("ring reset in each of 14 ring cycles after an update");

    // ring reset of minimum length in each ring cycle of a reload, which
    // then waits for the next update
    for (int offset = 0; offset <= 13; offset++) begin
      wait_not_pending();
      stage_place(start_row - 196, 0.8);
      core_reset(4, 0.3);
      ring_idle(offset);
      ring_reset(4);
      ring_idle(4);
      ring_update_now();
      ring_idle(16);
      wait_clk(200);
    end
    $display("ring reset in each of 14 ring cycles after a core reset");

    // The first two ring edges after the reset ignore an update with a
    // shift, and the third takes the update.
    wait_not_pending();
    ring_reset(4);
    ring_update  = 1'b1;
    ring_shift   = 1'b1;
    ring_in      = stream_bit(ring_shifts);
    repeat (2) ring_next();
    ring_shift = 1'b0;
    ring_next();
    ring_quiet();
    if (model().hold_cfg != configs.size() - 1) fail("bench: the update at the third ring edge after the reset was not taken");
    ring_idle(16);
    ring_read(seen);
    $display("flags after an update at the first ring edge out of reset: %s", flag_text(seen));
    if (seen[4] != 0 || seen[0] != 0) fail("an update at the first ring edge out of reset left refused or pending set");
    wait_clk(200);

    // An update with a shift leaves the ring register unlike the holding
    // register, and ring_update stays high through a ring reset that starts
    // at once. The holding register must keep the update while the core
    // may still copy its thresholds and dither.
    for (int j = 1; j < 5; j++) begin
      ring_to_plan(j);
      wait_not_pending();
      ring_before_shift();
      ring_update_now(1, 0);
      ring_update = 1'b1;
      ring_rst_n  = 1'b0;
      ring_reset_event();
      repeat (4) ring_next();
      ring_rst_n = 1'b1;
      repeat (2) ring_next();
      ring_quiet();
      wait_clk(300);
    end
    $display("ring_update held through 4 ring resets right after an update with a shift");

    // ring_rst_n just before and just after the ring edge of an update
    words.delete();
    words.push_back(ring_word(1, 20'(start_row), 20'd4000, rows_to_slope(-40.5), ramp(45, 7), '0, 4'b0100));
    words.push_back(ring_word(1, 20'(start_row), 20'd4000, rows_to_slope(35.75), ramp(15, 12), '0, 4'b0100));
    stream_plans(words);
    ring_reset_at_update(0, 1);
    ring_reset_at_update(1, 0);
  endtask

  // one image row with pixel_last early
  task automatic send_framing_error();
    int count;
    count = model().stat_framing;
    pix_kinds.push_back(1);
    repeat (2000) if (model().stat_framing == count) wait_clk(1);
    if (model().stat_framing == count) fail("bench: no framing error within 2000 cycles");
  endtask

  // A framing error is set, and ring_rst_n falls 0.3 ns before or after
  // the ring edge that takes an update with a shift and nothing pending.
  // The update clears framing. The core must either copy it whole, with
  // the clear, or keep its own configuration and the flag.
  task automatic ring_reset_at_update(int entry, bit early);
    bit [4:0] seen;
    int       kept, copied;
    string    when, outcome;
    if (early) when = "0.3 ns before";
    else when = "0.3 ns after";
    note = $sformatf("ring_rst_n %s the ring edge of an update", when);

    // framing set well ahead of the update
    send_framing_error();
    ring_to_plan(entry);
    wait_not_pending();
    kept = model().core_cfg;
    foreach (states[i]) begin
      if (states[i].core_cfg != kept || !states[i].enable) fail("bench: no single running configuration before the update");
    end

    // Update and shift at edge U, with a shift in flight that holds the
    // dose copy beyond U + 2, after the request has fallen. The pin stays
    // low for 40 ns, the minimum.
    ring_before_shift();
    ring_align();
    ring_update = 1'b1;
    ring_shift  = 1'b1;
    ring_in     = stream_bit(ring_shifts);
    if (early) begin
      #(ring_period - RING_DRIVE - 0.3);
      ring_rst_n = 1'b0;
      ring_reset_event();
      ring_next();
      ring_quiet();
      #(40.0 - RING_DRIVE - 0.3);
    end else begin
      @(posedge ring_clk);
      #0.3;
      ring_rst_n = 1'b0;
      ring_reset_event();
      #(RING_DRIVE - 0.3);
      ring_quiet();

      // The capture at U + 1 is still made. Its status is shifted out
      // after the reset and checked against the flags before U + 1.
      ring_capture = 1'b1;
      ring_next();
      ring_quiet();
      #(40.0 - ring_period - RING_DRIVE + 0.3);
    end
    ring_rst_n = 1'b1;
    copied = configs.size() - 1;
    foreach (states[i]) begin
      if (states[i].hold_cfg != copied) fail("bench: the update at the ring edge of the reset was not taken");
    end
    ring_idle(4);
    if (!early) ring_shift_bits(5);

    // The entry rows leave one configuration
    wait_clk(600);
    foreach (states[i]) begin
      if (states[i].core_cfg != model().core_cfg) fail("bench: the entry rows did not tell a copy from none");
    end
    if (model().core_cfg != kept && model().core_cfg != copied) begin
      fail($sformatf("configuration %0d in use, neither the copy %0d nor the one kept %0d", model().core_cfg, copied, kept));
    end
    if (model().core_cfg == copied) outcome = "copied";
    else outcome = "kept";
    ring_read(seen);
    $display("ring_rst_n %s the ring edge of an update: configuration %s, flags %s", when, outcome, flag_text(seen));
    if (seen[3] != (model().core_cfg == kept)) fail("framing does not follow the configuration in use");

    // A second framing error must stay, since the clear acts once
    send_framing_error();
    wait_clk(100);
    ring_read(seen);
    if (seen[3] != 1) fail("framing cleared again after the copy");
    note = "";
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  task automatic run_reset_both();
    bit [704:0] words [$];
    int         start_row, offset_ns, ring_edges, core_edges;
    start_row = 180000 + seed % 23;
    for (int j = 0; j < 8; j++) begin
      words.push_back(ring_word(1, 20'(start_row), 20'd4000, rnd_range(rows_to_slope(45.0), SLOPE_MAX),
                                ramp(rnd_range(0, 60), rnd_range(2, 14)), '0, 4'(rnd())));
    end
    stream_plans(words);
    stage_place(start_row - 196, 0.5);
    stage_on     = 1;
    pix_on       = 1;
    pix_drop_pct = 20;
    ring_shift_bits(RING_BITS);
    ring_update_now();
    ring_idle(16);
    stage_rate(23.0);
    wait_clk(rnd_range(600, 1200));
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 1) ring_to_plan((k + 1) / 2);
      ring_update_now();
      offset_ns  = 20 * k + rnd_range(0, 15);
      ring_edges = rnd_range(4, 5);
      core_edges = rnd_range(4, 30);
      fork
        begin
          #12;
          ring_idle(offset_ns / 10);
          ring_rst_n = 1'b0;
          ring_reset_event();
          repeat (ring_edges) ring_next();
          ring_rst_n = 1'b1;
        end
        begin
          #(real'(offset_ns + rnd_range(0, 24)) + 0.5);
          core_reset(core_edges, real'(rnd_range(20, 80)) / 100.0);
        end
      join
      $display("both resets %0d ns into the update handshake", offset_ns);
      stage_place(start_row - 196 - rnd_range(0, 3), 0.1);
      stage_rate(20.0);
      ring_idle(3);
      ring_update_now();
      ring_idle(16);
      wait_clk(900);
    end

    // both resets at their minimum lengths in each ring cycle of an update
    for (int offset = 0; offset <= 12; offset++) begin
      wait_not_pending();
      ring_update_now();
      ring_idle(offset);
      fork
        ring_reset(4);
        core_reset(4, 0.4);
      join
      stage_place(start_row - 196, 0.3);
      stage_rate(20.0);
      ring_idle(3);
      ring_update_now();
      ring_idle(16);
      wait_clk(300);
    end
    $display("both resets of minimum length in each of 13 ring cycles after an update");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    bit [704:0] words [$];
    bit [4:0]   seen;
    int         start_row, image_rows, choice;
    bit         on;
    start_row  = rnd_range(20000, 800000);
    image_rows = rnd_range(300, 3000);
    for (int j = 0; j < 14; j++) begin
      on = (j == 0) || (rnd() % 5 != 0);
      words.push_back(ring_word(on, 20'(start_row), 20'(image_rows), rnd_range(SLOPE_MIN, SLOPE_MAX),
                                ramp(rnd_range(0, 80), rnd_range(0, 14)), '0, 4'(rnd())));
    end
    stream_plans(words);
    stage_place(start_row - 196 - rnd_range(0, 4), 0.5);
    stage_on = 1;
    pix_on   = 1;
    ring_shift_bits(RING_BITS);
    ring_update_now();
    stage_rate(20.0);
    for (int j = 1; j < 12; j++) begin
      fork
        begin
          ring_to_plan(j);
          if (rnd() % 2 == 0) ring_idle(rnd_range(1, 60));
        end
        begin
          repeat (3) begin
            wait_clk(rnd_range(150, 600));
            choice = rnd_range(0, 9);
            case (choice)
              0: stage_rate(real'(rnd_range(20, 60)));
              1: stage_rate(19.9);
              2: stage_rate(-30.0);
              3: stage_fine += longint'(rnd_range(1, 6)) * ROW_FINE;
              4: stage_every = rnd_range(1, 25);
              5: pix_drop_pct = rnd_range(0, 60);
              6: pix_hold_until = edge_n + rnd_range(40, 150);
              7: pix_kinds.push_back(rnd_range(1, 3));
              default: begin
                stage_rate(20.0);
                stage_every = 1;
              end
            endcase
          end
        end
      join
      if (!configs[model().core_cfg].enable && words[j][5]) begin
        stage_place(start_row - 196 - rnd_range(0, 4), 0.3);
        stage_rate(20.0);
      end
      if (rnd() % 3 == 0) begin
        ring_read(seen);
        $display("flags: %s", flag_text(seen));
      end
      ring_update_now();
    end
    ring_idle(30);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(rnd());
    $display("run %s, seed %0d, clk %0.3f ns, ring_clk offset %0.3f ns", test_name, seed, clk_period, ring_phase);
    // reset_both leaves the start state of the simulator through both
    // resets at their minimum lengths
    if (test_name == "reset_both") power_up_minimum();
    else power_up();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "pixel_gaps":   run_pixel_gaps();
      "pixel_offers": run_pixel_offers();
      "start_row":    run_start_row();
      "stage_motion": run_stage_motion();
      "ring":         run_ring();
      "config_rate":  run_config_rate();
      "errors":       run_errors();
      "one_group_underflow": run_one_group_underflow();
      "reset_core":   run_reset_core();
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      "random":       run_random();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    wait_clk(40);
    $display("%0d shifts, %0d entry rows of which %0d with bits set, %0d configurations, at most %0d model states",
             model().stat_shifts, entry_rows_seen, entry_rows_lit, configs.size(), most_states);
    $display("BENCH PASS");
    $finish;
  end

endmodule
