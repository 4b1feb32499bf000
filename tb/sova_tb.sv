`timescale 1ns / 1ps

module sova_tb;

  // run options
  string test_name = "workload";
  bit verbose = 1'b0;
  int unsigned seed = 1;
  real period_ns = 1.0416;
  real pclk_ns = 10.0;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // llr stream
  logic llr_valid = 1'b0;
  logic llr_ready;
  logic [4:0] llr_a = '0;
  logic [4:0] llr_b = '0;
  logic llr_erase_a = 1'b0;
  logic llr_erase_b = 1'b0;
  logic llr_last = 1'b0;

  // output streams
  logic ext_valid;
  logic ext_ready = 1'b1;
  logic [4:0] ext_a;
  logic [4:0] ext_b;
  logic ext_last;
  logic ext_first;
  logic mac_valid;
  logic mac_ready = 1'b1;
  logic [3:0] mac_llr;
  logic mac_last;
  logic mac_first;

  // apb
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // test ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  sova dut (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_a(llr_a),
    .llr_b(llr_b),
    .llr_erase_a(llr_erase_a),
    .llr_erase_b(llr_erase_b),
    .llr_last(llr_last),
    .ext_valid(ext_valid),
    .ext_ready(ext_ready),
    .ext_a(ext_a),
    .ext_b(ext_b),
    .ext_last(ext_last),
    .ext_first(ext_first),
    .mac_valid(mac_valid),
    .mac_ready(mac_ready),
    .mac_llr(mac_llr),
    .mac_last(mac_last),
    .mac_first(mac_first),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SCALE = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INFO = 12'h010;

  // checks and their groups
  int errors = 0;
  int checks[string];
  int failures[string];

  function automatic void check(string group, bit condition, string message);
    if (!checks.exists(group)) begin
      checks[group] = 0;
      failures[group] = 0;
    end
    checks[group]++;
    if (!condition) begin
      failures[group]++;
      errors++;
      if (errors <= 40) $display("ERROR %0t %s: %s", $time, group, message);
    end
  endfunction

  // case data, one entry per step line of every file
  int case_window = 0;
  string file_names[$];
  int file_base[$];
  int file_passes[$];
  int pass_line[$];
  int pass_length[$];
  int pass_file[$];
  bit c_first[$];
  bit c_rate[$];
  logic [3:0] c_scale[$];
  logic [1:0] c_ext[$];
  logic [15:0] c_timeout[$];
  logic [4:0] c_a[$];
  logic [4:0] c_b[$];
  bit c_ea[$];
  bit c_eb[$];
  bit c_last[$];
  bit c_end[$];
  logic [4:0] c_ma[$];
  logic [4:0] c_mb[$];
  logic [5:0] c_best[$];
  logic [63:0] c_bbits[$];
  logic [63:0] c_brels[$];
  logic [63:0] c_tbits[$];
  logic [63:0] c_trels[$];
  bit c_bit[$];
  logic [2:0] c_rel[$];
  logic [4:0] c_xa[$];
  logic [4:0] c_xb[$];
  logic [3:0] c_mac[$];

  task automatic load_file(string name);
    int fd;
    string line;
    int count;
    int window;
    int steps;
    int passes;
    logic [63:0] f[25];
    fd = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (fd == 0) begin
      check("case data", 0, {"cannot open tests/cases/", name, ".txt"});
      return;
    end
    void'($fgets(line, fd));
    void'($fgets(line, fd));
    void'($fgets(line, fd));
    count = $sscanf(line, "%h %h %h", window, steps, passes);
    check("case data", count == 3, {name, ": header unreadable"});
    if (case_window == 0) case_window = window;
    check("case data", window == case_window, {name, ": window differs between files"});
    file_names.push_back(name);
    file_base.push_back(c_first.size());
    file_passes.push_back(pass_line.size());
    for (int i = 0; i < steps; i++) begin
      void'($fgets(line, fd));
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13],
                      f[14], f[15], f[16], f[17], f[18], f[19], f[20], f[21], f[22], f[23], f[24]);
      if (count != 25) begin
        check("case data", 0, $sformatf("%s: step line %0d unreadable", name, i));
        break;
      end
      if (f[0][0]) begin
        pass_line.push_back(c_first.size());
        pass_length.push_back(0);
        pass_file.push_back(file_names.size() - 1);
      end
      pass_length[pass_length.size() - 1]++;
      c_first.push_back(f[0][0]);
      c_rate.push_back(f[1][0]);
      c_scale.push_back(f[2][3:0]);
      c_ext.push_back(f[3][1:0]);
      c_timeout.push_back(f[4][15:0]);
      c_a.push_back(f[5][4:0]);
      c_b.push_back(f[6][4:0]);
      c_ea.push_back(f[7][0]);
      c_eb.push_back(f[8][0]);
      c_last.push_back(f[9][0]);
      c_end.push_back(f[10][0]);
      c_ma.push_back(f[11][4:0]);
      c_mb.push_back(f[12][4:0]);
      c_best.push_back(f[13][5:0]);
      c_bbits.push_back(f[14]);
      c_brels.push_back(f[15]);
      c_tbits.push_back(f[16]);
      c_trels.push_back(f[17]);
      c_bit.push_back(f[18][0]);
      c_rel.push_back(f[19][2:0]);
      c_xa.push_back(f[20][4:0]);
      c_xb.push_back(f[21][4:0]);
      c_mac.push_back(f[22][3:0]);
    end
    $fclose(fd);
  endtask

  function automatic int case_passes(string name);
    foreach (file_names[i]) begin
      if (file_names[i] == name) return ((i + 1 < file_names.size()) ? file_passes[i + 1] : pass_line.size()) - file_passes[i];
    end
    return 0;
  endfunction

  function automatic int case_pass(string name, int number);
    foreach (file_names[i]) begin
      if (file_names[i] == name) return file_passes[i] + number;
    end
    check("case data", 0, {"no case file ", name});
    return 0;
  endfunction

  // accepted steps and passes as the bench sees them
  class step_record;
    int line;
    int pass_id;
    int index;
    longint accept;
    logic [4:0] a;
    logic [4:0] b;
    bit ea;
    bit eb;
    bit last;
    bit known;
    bit dropped;
    bit tail;
    int depth;
    bit terminal;
    longint read_edge;
    logic [4:0] x_a;
    logic [4:0] x_b;
    logic [3:0] x_mac;
    bit x_last;
    bit x_first;
    bit x_bit;
    logic [2:0] x_rel;
    longint ext_at;
    longint mac_at;
    bit ext_done;
    bit mac_done;
  endclass

  class pass_record;
    int first;
    int count;
    bit open;
    bit terminated;
    bit timed_out;
    bit rate;
    logic [3:0] scale;
    logic [1:0] ext_scale;
    int timeout;
    int idle;
    logic [6:1] history_bits;
    logic [20:0] history_rels;
    int computed;
    int off_nominal;
    realtime start_time;
  endclass

  step_record steps[$];
  pass_record passes[$];
  int window = 16;
  int depth = 32;
  int credits = 29;
  int passes_ended = 0;
  bit last_timed_out = 1'b0;
  int ext_next = 0;
  int mac_next = 0;
  int retired = 0;
  int flushed = 0;
  longint ext_free_at = 0;
  longint mac_free_at = 0;
  int worst_latency = 0;
  int latency_checked = 0;
  longint ready_low_at = -1;

  // status after every clk edge as the bench sees it, one record for each run of edges with the same word
  logic [17:0] status_words[$];
  realtime status_from[$];
  realtime status_to[$];
  int status_edges[$];
  int status_dropped = 0;
  int status_returned = -1;
  int status_single_reads = 0;
  realtime status_reset_at = 0.0;

  // configuration as the bench knows it
  bit reg_rate = 1'b0;
  logic [3:0] reg_scale = 4'd4;
  logic [1:0] reg_ext_scale = 2'd0;
  logic [15:0] reg_timeout = 16'd0;
  bit prev_rate = 1'b0;
  logic [3:0] prev_scale = 4'd4;
  logic [1:0] prev_ext_scale = 2'd0;
  logic [15:0] prev_timeout = 16'd0;
  realtime change_start = 0.0;
  realtime change_end = 0.0;
  int info_value = -1;
  bit reload_pending = 1'b0;
  longint drain_taken[$];
  longint drain_freed[$];

  function automatic realtime settle_time();
    return 12.0 * pclk_ns + 12.0 * period_ns;
  endfunction

  // end of the last settings write or reset; its transfer starts by the long load bound and ends by that bound
  // after its start, so after quiet_time() no transfer is in flight and the next write loads within the short bound
  realtime settings_sent = 0.0;

  function automatic realtime quiet_time();
    return 2.0 * (8.0 * pclk_ns + 12.0 * period_ns);
  endfunction

  // a change starts at the edge that ends the write's access phase (`at`), and the clk side may load it
  // until settle_time() after the write
  function automatic void config_change_begins(realtime at = -1.0);
    if (at < 0.0) at = $realtime;
    if (at > change_end) begin
      prev_rate = reg_rate;
      prev_scale = reg_scale;
      prev_ext_scale = reg_ext_scale;
      prev_timeout = reg_timeout;
      change_start = at;
    end
    change_end = $realtime + settle_time();
  endfunction

  // cycle counters and synchronized reset replicas
  longint cycle = 0;
  longint pcycle = 0;
  logic clk_sync1 = 1'b1;
  logic clk_sync2 = 1'b1;
  logic pclk_sync1 = 1'b1;
  logic pclk_sync2 = 1'b1;
  logic [3:0] clk_reset_history = '0;
  logic [3:0] pclk_reset_history = '0;
  bit clk_started = 1'b0;
  bit pclk_started = 1'b0;
  bit both_in_reset = 1'b0;
  bit both_held = 1'b0;

  // llr driver plan
  class item;
    int line;
    int gap;
    bit last;
  endclass

  item plan[$];
  item current;
  bit presenting = 1'b0;
  int wait_cycles = 0;
  bit hold = 1'b0;
  int plan_rate = 0;

  // ready patterns: 0 always, 1 random, 2 held low
  int ext_mode = 0;
  int mac_mode = 0;
  int ready_percent = 70;

  // throughput window
  longint first_accept = -1;
  longint last_accept = -1;
  int accepted = 0;
  bit measure = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  int measure_steps = 0;

  // masking and output stage
  function automatic int signed_value(logic [4:0] value);
    return value[4] ? int'(value) - 32 : int'(value);
  endfunction

  function automatic int masked(logic [4:0] value, bit erase, bit punctured);
    int result;
    if (erase || punctured) return 0;
    result = signed_value(value);
    if (result == -16) result = -15;
    return result;
  endfunction

  // (8 - EXT_SCALE) / 8, rounded half away from zero, saturated at 15
  function automatic int extrinsic(int difference, int ext_scale);
    int magnitude;
    magnitude = (((difference < 0) ? -difference : difference) * (8 - ext_scale) + 4) / 8;
    if (magnitude > 15) magnitude = 15;
    return (difference < 0) ? -magnitude : magnitude;
  endfunction

  // app - L met on each coded bit at each EXT_SCALE, -29 to 29
  bit [58:0] differences_seen[4][2];

  function automatic void note_difference(int ext_scale, int coded, int difference);
    if (difference >= -29 && difference <= 29) differences_seen[ext_scale][coded][difference + 29] = 1'b1;
  endfunction

  function automatic int min_rel(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic void compute_expected(int id);
    step_record s;
    pass_record p;
    int n;
    int d;
    int line_n;
    bit term;
    logic [5:0] state;
    bit u;
    int r;
    bit ca;
    bit cb;
    int rel_a;
    int rel_b;
    int la;
    int lb;
    bit punctured;
    s = steps[id];
    p = passes[s.pass_id];
    check("output order", s.index == p.computed, $sformatf("step %0d of pass %0d computed out of order", s.index, s.pass_id));

    // selection (newest usable step)
    n = s.index;
    for (int j = s.index + 1; j <= s.index + window - 1 && j < p.count; j++) begin
      if (steps[p.first + j].accept <= s.accept + window + 3) n = j;
      else break;
    end
    d = n - s.index;
    line_n = steps[p.first + n].line;
    term = p.terminated && !p.open && (n == p.count - 1);
    state = term ? 6'd0 : c_best[line_n];
    if (d < 6) begin
      u = state[d];
      r = term ? 7 : 0;
    end else if (term) begin
      u = c_tbits[line_n][d - 6];
      r = int'(c_trels[line_n][3 * (d - 6) +: 3]);
    end else begin
      u = c_bbits[line_n][d - 6];
      r = int'(c_brels[line_n][3 * (d - 6) +: 3]);
    end
    s.depth = d;
    s.terminal = term;
    s.x_bit = u;
    s.x_rel = r[2:0];

    // read edge; the unread tail of a terminated pass goes at consecutive edges from a_m + 6
    s.read_edge = read_edge_of(p, s.index);
    s.tail = 1'b0;
    if (p.terminated && !p.open) begin
      longint tail_start = steps[p.first + p.count - 1].accept + 6;
      int unread = p.count - 1;
      while (unread > 0 && read_edge_of(p, unread - 1) >= tail_start) unread--;
      if (s.index >= unread) begin
        s.read_edge = tail_start + (s.index - unread);
        s.tail = 1'b1;
      end
    end

    // output stage
    if (s.index == 0) begin
      p.history_bits = '0;
      p.history_rels = {7{3'd7}};
    end
    ca = u ^ p.history_bits[2] ^ p.history_bits[3] ^ p.history_bits[5] ^ p.history_bits[6];
    cb = u ^ p.history_bits[1] ^ p.history_bits[2] ^ p.history_bits[3] ^ p.history_bits[6];
    rel_a = r;
    rel_b = r;
    rel_a = min_rel(rel_a, int'(p.history_rels[3 * 2 +: 3]));
    rel_a = min_rel(rel_a, int'(p.history_rels[3 * 3 +: 3]));
    rel_a = min_rel(rel_a, int'(p.history_rels[3 * 5 +: 3]));
    rel_a = min_rel(rel_a, int'(p.history_rels[3 * 6 +: 3]));
    rel_b = min_rel(rel_b, int'(p.history_rels[3 * 1 +: 3]));
    rel_b = min_rel(rel_b, int'(p.history_rels[3 * 2 +: 3]));
    rel_b = min_rel(rel_b, int'(p.history_rels[3 * 3 +: 3]));
    rel_b = min_rel(rel_b, int'(p.history_rels[3 * 6 +: 3]));
    punctured = p.rate && s.index[0];
    la = masked(s.a, s.ea, 1'b0);
    lb = masked(s.b, s.eb, punctured);
    check("model agreement", la == signed_value(c_ma[s.line]) && lb == signed_value(c_mb[s.line]),
          $sformatf("line %0d masked llrs %0d %0d, model %0d %0d", s.line, la, lb,
                    signed_value(c_ma[s.line]), signed_value(c_mb[s.line])));
    s.x_a = 5'(extrinsic((ca ? -2 : 2) * rel_a - la, p.ext_scale));
    s.x_b = punctured ? 5'd0 : 5'(extrinsic((cb ? -2 : 2) * rel_b - lb, p.ext_scale));
    note_difference(p.ext_scale, 0, (ca ? -2 : 2) * rel_a - la);
    if (!punctured) note_difference(p.ext_scale, 1, (cb ? -2 : 2) * rel_b - lb);
    s.x_mac = u ? 4'(-r) : 4'(r);
    s.x_last = s.last;
    s.x_first = (s.index == 0);
    p.history_bits = {p.history_bits[5:1], u};
    p.history_rels = {p.history_rels[17:3], 3'(r), 3'd0};
    p.computed++;
    s.known = 1'b1;

    // nominal timing must agree with the model's own selection
    // (the output stage also needs the six steps before it on the nominal path)
    if (s.index == 0) p.off_nominal = -100;
    if (n == s.index + window - 1 || (!p.open && n == p.count - 1 && pass_length[pass_of_line(s.line)] == p.count)) begin
      check("model agreement", s.x_bit == c_bit[s.line] && s.x_rel == c_rel[s.line] && s.x_mac == c_mac[s.line]
                               && ((s.x_a == c_xa[s.line] && s.x_b == c_xb[s.line]) || s.index - p.off_nominal <= 6),
            $sformatf("line %0d (step %0d, depth %0d, pass of %0d) gives bit %0d rel %0d ext %0d %0d mac %0d, model nominal bit %0d rel %0d ext %0d %0d mac %0d",
                      s.line, s.index, d, p.count, s.x_bit, s.x_rel, signed_value(s.x_a), signed_value(s.x_b),
                      signed_value({s.x_mac[3], s.x_mac}), c_bit[s.line], c_rel[s.line], signed_value(c_xa[s.line]),
                      signed_value(c_xb[s.line]), signed_value({c_mac[s.line][3], c_mac[s.line]})));
    end else begin
      p.off_nominal = s.index;
    end
  endfunction

  function automatic longint read_edge_of(pass_record p, int index);
    longint read_at;
    read_at = steps[p.first + index].accept + window + 9;
    if (index + window - 1 < p.count && steps[p.first + index + window - 1].accept + 6 < read_at)
      read_at = steps[p.first + index + window - 1].accept + 6;
    return read_at;
  endfunction

  function automatic int pass_of_line(int line);
    int low = 0;
    int high = pass_line.size() - 1;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (pass_line[middle] <= line) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  // acceptance of one step
  function automatic void accept_step(item it);
    step_record s;
    pass_record p;
    bit new_pass;
    int busy;
    s = new();
    s.line = it.line;
    s.accept = cycle;
    s.a = llr_a;
    s.b = llr_b;
    s.ea = llr_erase_a;
    s.eb = llr_erase_b;
    s.last = llr_last;
    s.ext_at = -1;
    s.mac_at = -1;
    new_pass = (passes.size() == 0) || !passes[passes.size() - 1].open;
    if (new_pass) begin
      p = new();
      p.first = steps.size();
      p.count = 0;
      p.open = 1'b1;
      p.start_time = $realtime;
      if (reload_pending || $realtime > change_end) begin
        reload_pending = 1'b0;
        p.rate = reg_rate;
        p.scale = reg_scale;
        p.ext_scale = reg_ext_scale;
        p.timeout = reg_timeout;
      end else if ($realtime < change_start) begin
        p.rate = prev_rate;
        p.scale = prev_scale;
        p.ext_scale = prev_ext_scale;
        p.timeout = prev_timeout;
      end else begin
        check("test plan", 0, $sformatf("pass starts at line %0d while a configuration transfer may be in flight", it.line));
        p.rate = reg_rate;
        p.scale = reg_scale;
        p.ext_scale = reg_ext_scale;
        p.timeout = reg_timeout;
      end
      check("test plan", c_first[it.line], $sformatf("new pass starts at line %0d, which is no first step", it.line));
      check("test plan", p.rate == c_rate[it.line] && p.scale == c_scale[it.line] && p.ext_scale == c_ext[it.line],
            $sformatf("pass at line %0d runs rate %0d scale %0d ext_scale %0d, model data has rate %0d scale %0d ext_scale %0d",
                      it.line, p.rate, p.scale, p.ext_scale, c_rate[it.line], c_scale[it.line], c_ext[it.line]));
      passes.push_back(p);
      if (verbose) $display("%0t pass %0d starts at line %0d, rate %0d scale %0d ext_scale %0d timeout %0d", $time,
                            passes.size() - 1, it.line, p.rate, p.scale, p.ext_scale, p.timeout);
    end else begin
      p = passes[passes.size() - 1];
      check("test plan", !c_first[it.line] && steps[steps.size() - 1].line == it.line - 1,
            $sformatf("line %0d does not continue the open pass", it.line));
    end
    busy = 0;
    foreach (drain_taken[i]) begin
      if (drain_taken[i] <= cycle - 2 && drain_freed[i] >= cycle + 2) busy++;
    end
    check("drain", busy < 2, $sformatf("step accepted at line %0d while both drain registers are busy", it.line));
    s.pass_id = passes.size() - 1;
    s.index = p.count;
    p.count++;
    p.idle = 0;
    steps.push_back(s);
    accepted++;
    check("credits", steps.size() - retired - flushed <= credits,
          $sformatf("step accepted with %0d steps holding credits", steps.size() - retired - flushed - 1));
    if (s.last) begin
      p.open = 1'b0;
      p.terminated = 1'b1;
      begin
        longint tail_start = cycle + 6;
        int unread = p.count - 1;
        while (unread > 0 && read_edge_of(p, unread - 1) >= tail_start) unread--;
        drain_taken.push_back(cycle);
        drain_freed.push_back(tail_start + (p.count - 1 - unread));
        if (drain_taken.size() > 4) begin
          void'(drain_taken.pop_front());
          void'(drain_freed.pop_front());
        end
      end
      passes_ended++;
      last_timed_out = 1'b0;
    end
    if (first_accept < 0) first_accept = cycle;
    last_accept = cycle;
    if (measure) begin
      if (measure_first < 0) measure_first = cycle;
      measure_last = cycle;
      measure_steps++;
    end
  endfunction

  // a step that met ext_ready and mac_ready high at every edge from its acceptance to its last transfer
  function automatic void check_latency(step_record s);
    if (ready_low_at >= s.accept) return;
    check("latency", s.ext_at - s.accept <= window + 12,
          $sformatf("ext stream step %0d of pass %0d latency %0d", s.index, s.pass_id, s.ext_at - s.accept));
    check("latency", s.mac_at - s.accept <= window + 12,
          $sformatf("mac stream step %0d of pass %0d latency %0d", s.index, s.pass_id, s.mac_at - s.accept));
    if (s.ext_at - s.accept > worst_latency) worst_latency = int'(s.ext_at - s.accept);
    if (s.mac_at - s.accept > worst_latency) worst_latency = int'(s.mac_at - s.accept);
    latency_checked += 2;
  endfunction

  // one output stream at one sample
  function automatic void check_stream(bit is_ext, bit valid, bit ready, bit first_seen);
    step_record s;
    int id;
    string name;
    string group;
    longint presented;
    longint free_at;
    name = is_ext ? "ext stream" : "mac stream";
    id = is_ext ? ext_next : mac_next;
    if (!valid) return;
    if (id >= steps.size()) begin
      check(name, 0, "output presented with no step outstanding");
      return;
    end
    s = steps[id];
    if (!s.known) compute_expected(id);
    presented = cycle - 1;
    free_at = is_ext ? ext_free_at : mac_free_at;
    if (first_seen) begin
      if (is_ext) s.ext_at = presented;
      else s.mac_at = presented;
      begin
        check(s.tail ? "read edge tail" : "read edge", presented == ((s.read_edge + 3 > free_at) ? s.read_edge + 3 : free_at),
              $sformatf("%s step %0d of pass %0d presented %0d cycles after acceptance, expected %0d", name, s.index,
                        s.pass_id, presented - s.accept,
                        ((s.read_edge + 3 > free_at) ? s.read_edge + 3 : free_at) - s.accept));
      end
    end
    if (s.terminal) group = "select terminated";
    else if (s.depth == window - 1) group = "select normal";
    else if (s.depth >= 6) group = "select drained";
    else group = "select guessed";
    if (is_ext) begin
      check(group, ext_a == s.x_a && ext_b == s.x_b && ext_last == s.x_last && ext_first == s.x_first,
            $sformatf("pass %0d step %0d (line %0d, depth %0d): ext %0d %0d last %0d first %0d, expected %0d %0d last %0d first %0d",
                      s.pass_id, s.index, s.line, s.depth, signed_value(ext_a), signed_value(ext_b), ext_last, ext_first,
                      signed_value(s.x_a), signed_value(s.x_b), s.x_last, s.x_first));
    end else begin
      check(group, mac_llr == s.x_mac && mac_last == s.x_last && mac_first == s.x_first,
            $sformatf("pass %0d step %0d (line %0d, depth %0d): mac %0d last %0d first %0d, expected %0d last %0d first %0d",
                      s.pass_id, s.index, s.line, s.depth, signed_value({mac_llr[3], mac_llr}), mac_last, mac_first,
                      signed_value({s.x_mac[3], s.x_mac}), s.x_last, s.x_first));
    end
    if (ready) begin
      if (is_ext) begin
        s.ext_done = 1'b1;
        ext_next++;
        ext_free_at = cycle;
      end else begin
        s.mac_done = 1'b1;
        mac_next++;
        mac_free_at = cycle;
      end
      if (s.ext_done && s.mac_done) begin
        retired++;
        check_latency(s);
      end
    end
  endfunction

  // clk domain: monitors, pass model and llr driver. Inputs are driven and outputs sampled at the falling
  // edge, which stands for the rising edge that follows, so no result depends on the order in which the
  // simulator runs processes at a rising edge.
  bit ext_stalled = 1'b0;
  bit mac_stalled = 1'b0;
  bit accepted_before = 1'b0;
  logic [4:0] ext_a_held = '0;
  logic [4:0] ext_b_held = '0;
  logic [3:0] mac_held = '0;
  logic ext_last_held = 1'b0;
  logic ext_first_held = 1'b0;
  logic mac_last_held = 1'b0;
  logic mac_first_held = 1'b0;

  always @(negedge clk) begin
    bit reset_now;
    bit accept_now;
    cycle++;
    reset_now = !clk_sync2;
    clk_reset_history = {clk_reset_history[2:0], reset_now};
    if (reset_now) clk_started = 1'b1;
    if (!rst_n || clk_reset_history != '0) status_reset_at = $realtime;
    clk_sync2 = clk_sync1;
    clk_sync1 = rst_n;

    // driver, whose plan a clk reset discards
    if (accepted_before) presenting = 1'b0;
    if (reset_now && !clk_reset_history[1]) begin
      plan.delete();
      presenting = 1'b0;
      wait_cycles = 0;
    end
    if (!presenting && wait_cycles == 0 && !hold && plan.size() > 0) begin
      current = plan.pop_front();
      wait_cycles = current.gap;
      presenting = (wait_cycles == 0);
    end else if (!presenting && wait_cycles > 0) begin
      wait_cycles--;
      presenting = (wait_cycles == 0);
    end
    if (presenting) begin
      llr_valid = 1'b1;
      llr_a = c_a[current.line];
      llr_b = c_b[current.line];
      llr_erase_a = c_ea[current.line];
      llr_erase_b = c_eb[current.line];
      llr_last = current.last;
      // masked inputs carry random values, which the design must ignore
      if (c_ea[current.line]) llr_a = 5'($urandom);
      if (c_eb[current.line] || (c_rate[current.line] && plan_rate_odd(current.line))) llr_b = 5'($urandom);
    end else begin
      llr_valid = 1'b0;
      llr_a = 5'($urandom);
      llr_b = 5'($urandom);
      llr_erase_a = 1'($urandom);
      llr_erase_b = 1'($urandom);
      llr_last = 1'($urandom);
    end
    ext_ready = ready_value(ext_mode);
    mac_ready = ready_value(mac_mode);
    if (!ext_ready || !mac_ready) ready_low_at = cycle;
    scan_in = 9'($urandom);
    accepted_before = 1'b0;

    if (clk_started) begin
      // every output in every cycle
      check("scan outputs", scan_out == '0, "scan_out is not 0 in functional mode");
      if (!ext_valid) check("idle outputs", ext_a == '0 && ext_b == '0 && !ext_last && !ext_first, "ext data not 0 while ext_valid is low");
      if (!mac_valid) check("idle outputs", mac_llr == '0 && !mac_last && !mac_first, "mac data not 0 while mac_valid is low");
      if (clk_reset_history[2:1] == 2'b11) begin
        check("clk reset", !llr_ready, "llr_ready high in reset");
        check("clk reset", !ext_valid && !mac_valid, "output valid high in reset");
      end

      // with both resets, the clk side can load only the reset values, which are sent after presetn ends
      if (both_in_reset && clk_reset_history[2:1] == 2'b11) both_held = 1'b1;
      if (!both_in_reset) both_held = 1'b0;
      if (both_held) check("both resets", !llr_ready, "llr_ready high before presetn ended");
      if (ext_stalled) check("ext stream", ext_valid && ext_a == ext_a_held && ext_b == ext_b_held && ext_last == ext_last_held
                             && ext_first == ext_first_held, "ext output changed before its transfer");
      if (mac_stalled) check("mac stream", mac_valid && mac_llr == mac_held && mac_last == mac_last_held
                             && mac_first == mac_first_held, "mac output changed before its transfer");

      // outputs
      check_stream(1'b1, ext_valid, ext_ready, !ext_stalled);
      check_stream(1'b0, mac_valid, mac_ready, !mac_stalled);
      ext_stalled = ext_valid && !ext_ready;
      mac_stalled = mac_valid && !mac_ready;
      ext_a_held = ext_a;
      ext_b_held = ext_b;
      ext_last_held = ext_last;
      ext_first_held = ext_first;
      mac_held = mac_llr;
      mac_last_held = mac_last;
      mac_first_held = mac_first;

      // acceptance and the idle counter
      accept_now = llr_valid && llr_ready && !reset_now;
      if (accept_now) begin
        accept_step(current);
        accepted_before = 1'b1;
      end else if (passes.size() > 0 && passes[passes.size() - 1].open && !reset_now) begin
        pass_record p;
        p = passes[passes.size() - 1];
        if (llr_ready && !llr_valid) p.idle++;
        if (p.timeout != 0 && p.idle == p.timeout) begin
          p.open = 1'b0;
          p.timed_out = 1'b1;
          passes_ended++;
          last_timed_out = 1'b1;
        end
      end
      if (llr_valid && llr_ready && reset_now) accepted_before = 1'b1;

      // clk reset flushes every step in flight
      if (reset_now) begin
        if (passes.size() > 0) passes[passes.size() - 1].open = 1'b0;
        for (int i = (ext_next < mac_next ? ext_next : mac_next); i < steps.size(); i++) begin
          if (!(steps[i].ext_done && steps[i].mac_done)) begin
            steps[i].dropped = 1'b1;
            flushed++;
          end
        end
        ext_next = steps.size();
        mac_next = steps.size();
        for (int i = 0; i < passes.size(); i++) passes[i].computed = passes[i].count;
        passes_ended = 0;
        last_timed_out = 1'b0;
        ext_stalled = 1'b0;
        mac_stalled = 1'b0;
      end
      note_status();
    end
  end

  // odd step of its pass in the case file
  function automatic bit plan_rate_odd(int line);
    return ((line - pass_line[pass_of_line(line)]) % 2) == 1;
  endfunction

  function automatic bit ready_value(int mode);
    if (mode == 0) return 1'b1;
    if (mode == 2) return 1'b0;
    return ($urandom_range(99, 0) < ready_percent);
  endfunction

  // pclk domain: reset replica and pready, sampled at the falling edge as above
  always @(negedge pclk) begin
    bit reset_now;
    pcycle++;
    reset_now = !pclk_sync2;
    pclk_reset_history = {pclk_reset_history[2:0], reset_now};
    if (reset_now) pclk_started = 1'b1;
    if (!presetn || pclk_reset_history != '0) status_reset_at = $realtime;
    pclk_sync2 = pclk_sync1;
    pclk_sync1 = presetn;
    if (pclk_started) begin
      if (pclk_reset_history[1:0] == 2'b11) check("pclk reset", !pready, "pready high in reset");
      if (pclk_reset_history[2:0] == 3'b000) check("apb", pready, "pready low out of reset");
    end
    if (verbose && psel) $display("%0t apb %03h sel %0d enable %0d write %0d data %08h strobes %b ready %0d error %0d read %08h",
                                  $time, paddr, psel, penable, pwrite, pwdata, pstrb, pready, pslverr, prdata);
  end

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = (period_ns < 2.5) ? 10.0 : 25.0;
    #(0.3 * period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.01);
    #(0.71 * pclk_ns);
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  // apb master, with the coverage of the privilege rule by offset class (the five registers, outside the
  // table, unaligned)
  bit [15:0] unprivileged_between[7];
  bit [15:0] unprivileged_during[7];
  bit [15:0] unprivileged_in_flight[7];
  bit [7:0] write_protections[7];
  bit [7:0] read_protections[7];

  function automatic int offset_class(logic [11:0] addr);
    if (addr[1:0] != 2'b00) return 6;
    if (addr > ADDR_INFO) return 5;
    return int'(addr[4:2]);
  endfunction

  // the two accesses that follow a settings write back to back end 2 and 4 pclk cycles after it, before its
  // four-phase transfer can have finished
  function automatic void note_write(logic [11:0] addr, logic [3:0] strb, realtime ended);
    int place = offset_class(addr);
    write_protections[place][pprot] = 1'b1;
    if (pprot[0]) return;
    if (passes.size() > 0 && passes[passes.size() - 1].open) unprivileged_during[place][strb] = 1'b1;
    else unprivileged_between[place][strb] = 1'b1;
    if (ended - settings_sent < 4.5 * pclk_ns) unprivileged_in_flight[place][strb] = 1'b1;
  endfunction

  function automatic bit apb_error(logic [11:0] addr, bit write, bit privileged);
    if (write && !privileged) return 1'b1;
    if (addr[1:0] != 2'b00) return 1'b1;
    if (addr > ADDR_INFO) return 1'b1;
    if (write && (addr == ADDR_STATUS || addr == ADDR_INFO)) return 1'b1;
    return 1'b0;
  endfunction

  // a chained access leaves psel high, so that the next one starts its setup phase at once
  bit apb_chained = 1'b0;

  // edge that ends the setup phase of the last access
  realtime access_setup_end = 0.0;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [31:0] rdata, output bit error, input int start_wait = -1,
                            input int prot = -1, input bit chain = 1'b0);
    int waited;
    bit started_clean;
    if (apb_chained) apb_chained = 1'b0;
    else if (start_wait < 0) repeat ($urandom_range(2, 1)) @(negedge pclk);
    else if (start_wait == 0) @(negedge pclk);
    else repeat (start_wait) @(negedge pclk);
    started_clean = (pclk_reset_history == 4'b0000) && presetn;
    access_setup_end = $realtime + 0.5 * pclk_ns;
    psel = 1'b1;
    penable = 1'b0;
    paddr = addr;
    pwrite = write;
    pwdata = write ? data : 32'($urandom);
    pstrb = write ? strb : 4'd0;

    // writes are privileged unless asked otherwise, and pprot bits 2 and 1 are drawn at random
    if (prot >= 0) pprot = 3'(prot);
    else if (write) pprot = {2'($urandom), 1'b1};
    else pprot = 3'($urandom);
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (!pready && waited < 64) begin
      @(negedge pclk);
      waited++;
    end
    check("apb", pready, $sformatf("access to %03h never completed", addr));
    if (started_clean && pclk_reset_history == 4'b0000)
      check("apb", waited == 0, $sformatf("access to %03h took %0d wait states", addr, waited));
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    if (chain) begin
      apb_chained = 1'b1;
      return;
    end
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'($urandom);
    pwrite = 1'($urandom);
    pwdata = 32'($urandom);
    pstrb = 4'($urandom);
  endtask

  function automatic logic [31:0] register_value(logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return {31'd0, reg_rate};
      ADDR_SCALE: return {26'd0, reg_ext_scale, reg_scale};
      ADDR_TIMEOUT: return {16'd0, reg_timeout};
      ADDR_INFO: return 32'(info_value);
      default: return 32'd0;
    endcase
  endfunction

  // short_bound: no transfer is in flight, so the clk side loads within 2 pclk and 4 clk cycles
  task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf, int start_wait = -1,
                           int prot = -1, bit chain = 1'b0, bit short_bound = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit expect_error;
    logic [15:0] timeout;
    realtime ended;
    expect_error = apb_error(addr, 1'b1, prot < 0 || prot[0]);
    apb_access(1'b1, addr, data, strb, rdata, error, start_wait, prot, chain);

    // apb_access returns at the falling edge after the one that ended the access
    ended = $realtime - 0.5 * pclk_ns;
    if (verbose) $display("%0t apb write %03h %08h strobes %b prot %b", $time, addr, data, strb, pprot);
    check("apb", error == expect_error, $sformatf("write %03h prot %b: pslverr %0d, expected %0d", addr, pprot, error,
                                                 expect_error));
    note_write(addr, strb, ended);
    if (!expect_error) begin
      config_change_begins(ended);
      case (addr)
        ADDR_CTRL: if (strb[0]) reg_rate = data[0];
        ADDR_SCALE: if (strb[0]) {reg_ext_scale, reg_scale} = data[5:0];
        ADDR_TIMEOUT: begin
          timeout = reg_timeout;
          if (strb[0]) timeout[7:0] = data[7:0];
          if (strb[1]) timeout[15:8] = data[15:8];
          if (timeout != 0 && timeout < 64) timeout = 16'd64;
          reg_timeout = timeout;
        end
        default: ;
      endcase
      config_change_begins();
      if (short_bound) begin
        check("test plan", ended - settings_sent >= quiet_time(),
              $sformatf("write %03h given the short load bound while a transfer may be in flight", addr));
        change_end = ended + 2.0 * pclk_ns + 4.0 * period_ns;
      end
      settings_sent = ended;
    end
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, input int start_wait = -1, input int prot = -1,
                          input bit chain = 1'b0);
    bit error;
    bit expect_error;
    expect_error = apb_error(addr, 1'b0, 1'b1);
    apb_access(1'b0, addr, 32'd0, 4'd0, rdata, error, start_wait, prot, chain);
    read_protections[offset_class(addr)][pprot] = 1'b1;
    check("apb", error == expect_error, $sformatf("read %03h: pslverr %0d, expected %0d", addr, error, expect_error));
    if (expect_error) check("apb", rdata == 32'd0, $sformatf("read %03h with error returned %08h", addr, rdata));
    else if (addr == ADDR_STATUS) check_status_word(rdata, access_setup_end);
    else if (!(addr == ADDR_INFO && info_value < 0))
      check("apb", rdata == register_value(addr), $sformatf("read %03h returned %08h, expected %08h", addr, rdata,
                                                               register_value(addr)));
  endtask

  task automatic read_info();
    logic [31:0] value;
    apb_read(ADDR_INFO, value);
    info_value = int'(value);
    window = int'(value[7:0]);
    depth = int'(value[15:8]);

    // the input holds fewer credits than the buffers have entries (specification, section Flow control)
    credits = window + 13;
    check("apb", window >= 12 && window <= 24 && value[31:16] == 16'd0, $sformatf("INFO %08h", value));
    check("apb", depth == ((window > 19) ? 64 : 32), $sformatf("INFO depth %0d for window %0d", depth, window));
    check("case data", window == case_window,
          $sformatf("design window %0d, case data window %0d (run model/gen_cases.py --window %0d)", window,
                    case_window, window));
  endtask

  task automatic set_pass_settings(int pass_number, int start_wait = -1);
    int line = pass_line[pass_number];
    if (reg_rate != c_rate[line]) apb_write(ADDR_CTRL, {31'($urandom) << 1, c_rate[line]}, 4'hf, start_wait);
    if (reg_scale != c_scale[line] || reg_ext_scale != c_ext[line])
      apb_write(ADDR_SCALE, {26'($urandom), c_ext[line], c_scale[line]}, 4'hf, start_wait);
  endtask

  // a STATUS word is the status after the clk edge two before the clk side holds it, and the pclk side shows it
  // until the next word arrives: one round trip through four synchronizers of up to three edges, each followed
  // by a register, and five pclk edges from the next hold to the STATUS copy.
  function automatic realtime status_age();
    return 13.0 * pclk_ns + 10.0 * period_ns;
  endfunction

  function automatic void note_status();
    logic [17:0] word;
    realtime at;
    bit busy;
    busy = (passes.size() > 0 && passes[passes.size() - 1].open) || steps.size() - retired - flushed > 0;
    word = {busy, last_timed_out, 16'(passes_ended)};
    at = $realtime + 0.5 * period_ns;
    if (status_words.size() > 0 && status_words[status_words.size() - 1] == word) begin
      status_to[status_to.size() - 1] = at;
      status_edges[status_edges.size() - 1]++;
    end else begin
      status_words.push_back(word);
      status_from.push_back(at);
      status_to.push_back(at);
      status_edges.push_back(1);
    end
    while (status_words.size() > 2 && status_to[0] < at - 2.0 * status_age()) begin
      void'(status_words.pop_front());
      void'(status_from.pop_front());
      void'(status_to.pop_front());
      void'(status_edges.pop_front());
      status_dropped++;
    end
  endfunction

  // a word read at `read_at`, the edge that ends the setup phase; reads whose window meets a reset are left to
  // the checks after reset
  function automatic void check_status_word(logic [31:0] value, realtime read_at);
    int found = -1;
    int start;
    if (read_at - status_age() <= status_reset_at || status_words.size() == 0) begin
      status_returned = -1;
      return;
    end
    start = (status_returned < status_dropped) ? 0 : status_returned - status_dropped;
    for (int i = start; i < status_words.size() && status_from[i] < read_at; i++) begin
      if (status_to[i] >= read_at - status_age() && status_words[i] == value[17:0]) begin
        found = i;
        break;
      end
    end
    check("status word", found >= 0,
          $sformatf("STATUS %08h is the status after no clk edge within %0.1f ns before the read and not before the previous read's (status now %05h)",
                    value, status_age(), status_words[status_words.size() - 1]));
    if (found >= 0) begin
      status_returned = status_dropped + found;
      if (found < status_words.size() - 1 && status_edges[found] == 1) status_single_reads++;
    end
  endfunction

  task automatic check_status(bit busy);
    logic [31:0] value;

    // the status crossing refreshes its copy within a few cycles of both clocks
    if (!busy) wait_outputs();
    repeat (12) @(posedge pclk);
    wait_clk(16);
    apb_read(ADDR_STATUS, value);
    check("status", value[15:0] == 16'(passes_ended), $sformatf("STATUS.PASSES %0d, expected %0d", value[15:0], passes_ended));
    check("status", value[16] == last_timed_out, $sformatf("STATUS.TIMED_OUT %0d, expected %0d", value[16], last_timed_out));
    check("status", value[17] == busy, $sformatf("STATUS.BUSY %0d, expected %0d", value[17], busy));
    check("status", value[18] == 1'b1, "STATUS.CONFIGURED is 0");
    check("status", value[31:19] == '0, $sformatf("STATUS upper bits %08h", value));
  endtask

  // waiting
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_settled();
    while ($realtime <= change_end) @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_plan(int limit = 200000);
    int waited = 0;
    while ((plan.size() > 0 || presenting || wait_cycles > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check("watchdog", waited < limit, "llr driver stuck");
  endtask

  task automatic wait_outputs(int limit = 20000);
    int waited = 0;
    wait_plan();
    while ((ext_next < steps.size() || mac_next < steps.size()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check("watchdog", waited < limit, $sformatf("outputs missing: ext %0d mac %0d of %0d steps", ext_next, mac_next,
                                               steps.size()));
  endtask

  task automatic wait_pass_closed(int limit = 200000);
    int waited = 0;
    while (passes.size() > 0 && passes[passes.size() - 1].open && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check("watchdog", waited < limit, "pass never closed");
  endtask

  // plans: gap before each step from a pattern
  function automatic int gap_of(int pattern, int index);
    case (pattern)
      0: return 0;
      1: return ($urandom_range(99, 0) < 30) ? $urandom_range(12, 1) : 0;
      2: return ($urandom_range(99, 0) < 8) ? $urandom_range(12, 1) : 0;
      default: return 0;
    endcase
  endfunction

  task automatic plan_pass(int pass_number, int pattern, int first_gap = 0, int length = -1);
    int line = pass_line[pass_number];
    int count = (length < 0) ? pass_length[pass_number] : length;
    for (int i = 0; i < count; i++) begin
      item it = new();
      it.line = line + i;
      it.gap = (i == 0) ? first_gap : gap_of(pattern, i);
      it.last = c_last[line + i] && (length < 0);
      plan.push_back(it);
    end
  endtask

  task automatic plan_gap_at(int index_from_end, int gap);
    plan[plan.size() - 1 - index_from_end].gap = gap;
  endtask

  // resets at their minimum length, asynchronous to both clocks
  task automatic pulse_rst_n(int length = 8, bit reload = 1'b1);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    reload_pending = reload;
    repeat (length) @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b1;
    settings_sent = $realtime + settle_time();
  endtask

  task automatic pulse_presetn(int length = 8);
    @(posedge pclk);
    #(pclk_ns * 0.41);
    presetn = 1'b0;
    config_change_begins();
    change_end = 1.0e12;
    reg_rate = 1'b0;
    reg_scale = 4'd4;
    reg_ext_scale = 2'd0;
    reg_timeout = 16'd0;
    repeat (length) @(posedge pclk);
    #(pclk_ns * 0.33);
    presetn = 1'b1;
    change_end = $realtime + settle_time();
    settings_sent = change_end;
  endtask

  // both resets within one clk cycle, each released after its own minimum
  task automatic pulse_both(bit reload);
    @(posedge pclk);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    presetn = 1'b0;
    reload_pending = reload;
    config_change_begins();
    change_end = 1.0e12;
    reg_rate = 1'b0;
    reg_scale = 4'd4;
    reg_ext_scale = 2'd0;
    reg_timeout = 16'd0;
    both_in_reset = 1'b1;
    fork
      release_rst_n_with_presetn();
      begin
        repeat (8) @(posedge pclk);
        #(pclk_ns * 0.33);
        presetn = 1'b1;
        both_in_reset = 1'b0;
        change_end = $realtime + settle_time();
        settings_sent = change_end;
      end
    join
  endtask

  // rst_n with presetn: 8 clk cycles, and one clk cycle after the fourth pclk edge
  task automatic release_rst_n_with_presetn();
    fork
      repeat (8) @(posedge clk);
      begin
        repeat (4) @(posedge pclk);
        @(posedge clk);
      end
    join
    #(period_ns * 0.29);
    rst_n = 1'b1;
  endtask

  // start of every run: both resets at minimum length from the start state
  task automatic start_up();
    logic [31:0] value;
    both_in_reset = 1'b1;
    fork
      release_rst_n_with_presetn();
      begin
        repeat (8) @(posedge pclk);
        #(pclk_ns * 0.33);
        presetn = 1'b1;
        both_in_reset = 1'b0;
      end
    join
    change_end = $realtime + settle_time();
    settings_sent = change_end;
    read_info();
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_SCALE, value);
    apb_read(ADDR_TIMEOUT, value);
    wait_settled();
    wait_clk(4);
    check("clk reset", llr_ready, "llr_ready low after start-up");
  endtask

  // plans over any lines of one pass
  task automatic plan_lines(int first_line, int count, int pattern, int first_gap, bit allow_last = 1'b1);
    for (int i = 0; i < count; i++) begin
      item it = new();
      it.line = first_line + i;
      it.gap = (i == 0) ? first_gap : gap_of(pattern, i);
      it.last = c_last[first_line + i] && allow_last;
      plan.push_back(it);
    end
  endtask

  // settings for the next pass, written while the current one runs
  task automatic settings_after_start(int pass_number, int started);
    while (passes.size() < started) @(posedge clk);
    set_pass_settings(pass_number, 0);
  endtask

  task automatic run_passes(string name, int first, int count, int pattern, int gap_between = 0);
    int base = case_pass(name, 0);
    for (int i = first; i < first + count; i++) begin
      set_pass_settings(base + i);
      wait_settled();
      if (c_timeout[pass_line[base + i]] != 0) begin
        if (reg_timeout == 0) begin
          apb_write(ADDR_TIMEOUT, 32'd64);
          wait_settled();
        end
      end else if (reg_timeout != 0) begin
        apb_write(ADDR_TIMEOUT, 32'd0);
        wait_settled();
      end
      plan_pass(base + i, pattern, gap_between);
      wait_plan();
      if (c_timeout[pass_line[base + i]] != 0) wait_pass_closed();
    end
  endtask

  task automatic print_figure_ns(string name);
    $display("FIGURE %s %0d", name, longint'($realtime));
  endtask

  // sustained workload: back-to-back passes at both rates, outputs ready
  task automatic test_workload();
    int base = case_pass("sustained", 0);
    int started = passes.size();
    real mbps;
    set_pass_settings(base);
    wait_settled();
    measure = 1'b1;
    print_figure_ns("load_from_ns");
    for (int i = 0; i < 6; i++) plan_pass(base + i, 0);
    fork
      for (int i = 1; i < 6; i++) settings_after_start(base + i, started + i);
    join_none
    wait_plan();
    measure = 1'b0;
    wait_outputs();
    print_figure_ns("load_to_ns");
    check("throughput", measure_steps == measure_last - measure_first + 1,
          $sformatf("%0d steps took %0d cycles", measure_steps, measure_last - measure_first + 1));
    mbps = real'(measure_steps) * 1000.0 / (real'(measure_last - measure_first + 1) * period_ns);
    $display("FIGURE info_mbps %0.4f", mbps);
    $display("FIGURE window %0d", window);
    $display("FIGURE steps %0d", measure_steps);
    print_figure_ns("idle_from_ns");
    wait_clk(2000);
    print_figure_ns("idle_to_ns");
    check_status(1'b0);
  endtask

  // random llr_valid gaps with random ext_ready and mac_ready
  task automatic test_gaps();
    int base = case_pass("sustained", 0);
    int started;
    ext_mode = 1;
    mac_mode = 1;
    ready_percent = 70;
    run_passes("random", 0, 6, 1);
    run_passes("extreme", 0, 5, 1);
    ready_percent = 40;
    run_passes("erased", 0, 2, 1);
    ready_percent = 85;
    set_pass_settings(base);
    wait_settled();
    started = passes.size();
    for (int i = 0; i < 6; i++) plan_pass(base + i, 2);
    fork
      for (int i = 1; i < 6; i++) settings_after_start(base + i, started + i);
    join_none
    wait_plan();
    wait_outputs();
    ext_mode = 0;
    mac_mode = 0;
    check_status(1'b0);
  endtask

  // pauses of 1 to 12 cycles and of thousands, every latency checked
  task automatic test_pauses();
    int base = case_pass("pauses", 0);
    int started;
    int first;
    logic [31:0] value;
    set_pass_settings(base);
    wait_settled();
    plan_pass(base, 1);
    plan[50].gap = 3000;
    plan[51].gap = 4;
    plan[52 + window].gap = 5;
    plan[80].gap = 2 * window;
    fork
      begin
        while (plan.size() > 100) @(posedge clk);
        wait_clk(500);
        check_status(1'b1);
      end
    join_none
    wait_plan();
    wait_outputs();
    set_pass_settings(base + 1);
    wait_settled();
    plan_pass(base + 1, 0);
    plan[2].gap = 1500;
    plan[4].gap = 7;
    plan[39].gap = 2500;
    wait_plan();
    set_pass_settings(base + 2);
    wait_settled();
    plan_pass(base + 2, 2);
    for (int i = 10; i < 190; i += 17) plan[i].gap = 4 + (i % 3);
    plan[120].gap = 6000;
    wait_plan();
    wait_outputs();

    // mac_ready and then ext_ready low for 100 cycles in passes back to back, with the source offering a step
    // in every cycle, so the steps accepted after each stall meet the backlog of every credit
    base = case_pass("sustained", 0);
    set_pass_settings(base);
    wait_settled();
    started = passes.size();
    first = steps.size();
    for (int i = 0; i < 6; i++) plan_pass(base + i, 0);
    fork
      for (int i = 1; i < 6; i++) settings_after_start(base + i, started + i);
    join_none
    while (steps.size() < first + 500) @(posedge clk);
    stall_output(1'b0);
    while (steps.size() < first + 1100) @(posedge clk);
    stall_output(1'b1);
    wait_plan();
    wait_outputs();
    check_status(1'b0);
  endtask

  // one output held low for 100 cycles; the held stream's buffer keeps every credit, so llr_ready falls
  task automatic stall_output(bit is_ext);
    int low_cycles = 0;
    if (is_ext) ext_mode = 2;
    else mac_mode = 2;
    repeat (100) begin
      @(posedge clk);
      if (!llr_ready) low_cycles++;
    end
    check("credits", low_cycles > 0 && steps.size() - retired - flushed == credits,
          $sformatf("%s held low: llr_ready low in %0d of 100 cycles, %0d steps hold credits, %0d credits",
                    is_ext ? "ext_ready" : "mac_ready", low_cycles, steps.size() - retired - flushed, credits));
    ext_mode = 0;
    mac_mode = 0;
  endtask

  // decision reliability at position 6, guesses, terminated rows and the read edge
  task automatic test_directed();
    int base = case_pass("pauses", 0);
    int line;
    int count;
    set_pass_settings(base + 2);
    wait_settled();

    // groups of 7: the first step of each leaves from position 6
    line = pass_line[base + 2];
    for (int i = 0; i < 196; i += 7) plan_lines(line + i, 7, 0, (i == 0) ? 0 : window + 10);
    plan_lines(line + 196, 4, 0, window + 10);
    wait_plan();
    wait_outputs();

    // groups of 3 leave from positions 0 to 5 with reliability 0, the end with 7
    for (int i = 0; i < 198; i += 3) plan_lines(line + i, 3, 0, (i == 0) ? 0 : window + 6);
    plan_lines(line + 198, 2, 0, window + 6);
    wait_plan();
    wait_outputs();

    // newest step exactly at the deadline and one cycle after it
    count = 0;
    for (int i = 0; i < 200; i += count) begin
      int run = 1 + (i / 7) % (window - 1);
      int gap = window + 2 - run + ((i / 3) % 2);
      count = (i + run + 1 <= 200) ? run + 1 : 200 - i;
      plan_lines(line + i, count, 0, (i == 0) ? 0 : gap);
    end
    wait_plan();
    wait_outputs();

    // the encoder through all 64 states while reliabilities stay below 7
    run_passes("all_states", 0, case_passes("all_states"), 0);
    wait_outputs();

    // short terminated passes: positions 0 to 5 with reliability 7
    base = case_pass("short_after_long", 0);
    for (int i = 1; i <= 4; i++) begin
      set_pass_settings(base + i);
      wait_settled();
      plan_pass(base + i, 0);
      wait_plan();
    end
    wait_outputs();
    check_status(1'b0);
  endtask

  // extreme llrs, all erased input, search ties
  task automatic test_extremes();
    run_passes("extreme", 0, 5, 0);
    run_passes("erased", 0, 2, 0);
    run_passes("ties", 0, case_passes("ties"), 0);
    run_passes("extreme", 0, 2, 2, 3);
    run_passes("ties", 0, case_passes("ties"), 1, 2);

    // every encoder start state and first bit, so the first-step sums of every state reach the outputs
    run_passes("start_states", 0, case_passes("start_states"), 0);
    check_status(1'b0);
  endtask

  // register access rules and settings per pass
  task automatic test_settings();
    int base = case_pass("settings", 0);
    int count;
    int last;
    int started;
    logic [31:0] value;

    // registers
    apb_write(ADDR_SCALE, 32'hffff_fff9, 4'b0001);
    apb_read(ADDR_SCALE, value);
    apb_write(ADDR_SCALE, 32'h0000_0003, 4'b1110);
    apb_read(ADDR_SCALE, value);
    apb_write(ADDR_SCALE, 32'hffff_ffe6, 4'b1111);
    apb_read(ADDR_SCALE, value);
    apb_write(ADDR_SCALE, 32'h0000_001c, 4'b0001);
    apb_read(ADDR_SCALE, value);
    apb_write(ADDR_CTRL, 32'hffff_ffff, 4'b0001);
    apb_read(ADDR_CTRL, value);
    apb_write(ADDR_CTRL, 32'h0000_0000, 4'b1110);
    apb_read(ADDR_CTRL, value);
    apb_write(ADDR_TIMEOUT, 32'h0001_0005);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'h0000_3f3f);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'h0000_0000, 4'b0010);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'h0000_1200, 4'b0010);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'h0000_00ff, 4'b0001);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'h0000_0001);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'h0000_003f);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_TIMEOUT, 32'h0000_0000);
    apb_read(ADDR_TIMEOUT, value);
    apb_write(ADDR_STATUS, 32'hffff_ffff);
    apb_write(ADDR_INFO, 32'hffff_ffff);
    apb_read(ADDR_INFO, value);
    apb_write(ADDR_SCALE | 12'h001, 32'h0000_000b);
    apb_write(ADDR_CTRL | 12'h002, 32'h0000_0001);
    apb_write(ADDR_TIMEOUT | 12'h003, 32'h0000_0100);
    apb_read(ADDR_SCALE | 12'h002, value);
    apb_write(12'h014, 32'h0000_0001);
    apb_write(12'h100, 32'h0000_0001);
    apb_write(12'hffc, 32'h0000_0001);
    apb_read(12'h014, value);
    apb_read(12'h800, value);
    apb_read(12'hffc, value);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_SCALE, value);
    apb_read(ADDR_TIMEOUT, value);
    apb_read(ADDR_STATUS, value);
    check("status", value[18] && !value[17] && value[15:0] == 0, $sformatf("STATUS %08h before any pass", value));

    // an update just after each pass starts belongs to the next pass
    set_pass_settings(base);
    wait_settled();
    count = case_passes("settings");
    for (int i = 0; i < count; i++) begin
      int started = passes.size();
      plan_pass(base + i, (i % 2) ? 1 : 0);
      if (i < count - 1) settings_after_start(base + i + 1, started + 1);
      wait_plan();
    end
    wait_outputs();

    // a write and its reversal inside a pass leave the next pass unchanged
    last = base + count - 1;
    started = passes.size();
    plan_pass(last, 0);
    while (passes.size() <= started) @(posedge clk);
    apb_write(ADDR_SCALE, {26'd0, ~c_ext[pass_line[last]], 4'd0}, 4'hf, 0);
    apb_write(ADDR_SCALE, {26'd0, c_ext[pass_line[last]], c_scale[pass_line[last]]}, 4'hf, 0);
    wait_plan();
    wait_settled();
    plan_pass(last, 0);
    wait_plan();
    wait_outputs();
    check_status(1'b0);
  endtask

  // timeout against back-pressure and framing after a timed-out pass
  task automatic test_timeout();
    int base = case_pass("timeout", 0);
    int line = pass_line[base];
    int outstanding;
    int low_cycles;
    int started;
    int at;
    logic [31:0] value;
    set_pass_settings(base);
    apb_write(ADDR_TIMEOUT, 32'd5);
    apb_read(ADDR_TIMEOUT, value);
    wait_settled();

    // gap of T - 1 inside the pass
    plan_lines(line, 40, 0, 0);
    plan_lines(line + 40, 20, 0, 63);
    wait_plan();

    // settings of the next pass, loaded long before this pass times out
    fork
      begin
        set_pass_settings(base + 1, 0);
        apb_write(ADDR_TIMEOUT, 32'd0, 4'hf, 0);
      end
    join_none

    // outputs held low past the timeout, with the input idle
    ext_mode = 2;
    mac_mode = 2;
    wait_clk(2);
    outstanding = steps.size() - retired - flushed;
    plan_lines(line + 60, credits - outstanding, 0, 0);
    wait_clk(40);
    check("credits", plan.size() == 0 && !presenting && steps.size() - retired - flushed == credits,
          $sformatf("%0d steps hold credits with the outputs stopped, %0d credits", steps.size() - retired - flushed,
                    credits));
    wait_plan();
    low_cycles = 0;
    repeat (300) begin
      @(posedge clk);
      if (!llr_ready) low_cycles++;
    end
    check("credits", low_cycles >= 295, $sformatf("llr_ready low in %0d of 300 cycles with every credit taken", low_cycles));

    // one more step waits for a credit
    plan_lines(line + 60 + credits - outstanding, 1, 0, 0);
    wait_clk(40);
    check("credits", presenting && steps.size() - retired - flushed == credits,
          $sformatf("%0d steps hold credits with the outputs stopped and a step offered, %0d credits",
                    steps.size() - retired - flushed, credits));
    ext_mode = 0;
    mac_mode = 0;
    wait_clk(8);
    plan_lines(line + 61 + credits - outstanding, pass_length[base] - 61 - credits + outstanding, 0, 0);
    wait_plan();
    check("timeout", passes[passes.size() - 1].open && passes[passes.size() - 1].count == pass_length[base],
          "pass did not stay open across back-pressure");

    // next step in the first cycle after the timeout
    plan_pass(base + 1, 0, 64);
    wait_plan();
    check("timeout", passes.size() >= 2 && passes[passes.size() - 2].timed_out, "pass did not end by the timeout");

    // a timeout of 300, a gap of 299 inside the pass and the next pass after exactly 300
    set_pass_settings(base + 2);
    apb_write(ADDR_TIMEOUT, 32'd300);
    wait_settled();
    started = passes.size();
    at = plan.size();
    plan_pass(base + 2, 0);
    plan[at + 5].gap = 299;
    plan_pass(base + 3, 0, 300);
    settings_after_start(base + 3, started + 1);
    apb_write(ADDR_TIMEOUT, 32'd0, 4'hf, 0);
    wait_plan();
    check("timeout", passes.size() >= 2 && passes[passes.size() - 2].timed_out && passes[passes.size() - 2].count == 10,
          "pass of 10 steps did not end by the timeout of 300");

    // status after a timed-out pass
    apb_write(ADDR_TIMEOUT, 32'd64);
    wait_settled();
    plan_lines(pass_line[base + 3], 20, 0, 0, 1'b0);
    wait_plan();
    wait_pass_closed();
    wait_outputs();
    check_status(1'b0);
    status_around_pass_ends();
    check_status(1'b0);
  endtask

  // back-to-back STATUS reads around one-step passes and passes that end by the timeout of 64, each followed at
  // the next edge by a one-step pass or a new pass. The crossing samples the clk side at a rate of its own, so
  // the rounds go on until reads have returned a state that lasted one edge, which is where a word mixed from
  // two edges would show.
  task automatic status_around_pass_ends();
    int base = case_pass("short_after_long", 0);
    int single = pass_line[base + 2];
    int long_line = pass_line[base];
    bit reading = 1'b1;
    int rounds = 0;
    logic [31:0] value;
    set_pass_settings(base);
    wait_settled();
    status_single_reads = 0;
    fork
      begin
        while (reading) apb_read(ADDR_STATUS, value, 0, -1, 1'b1);
        apb_read(ADDR_STATUS, value, 0);
      end
      begin
        while (rounds < 24 || (status_single_reads < 3 && rounds < 160)) begin
          // a one-step pass from idle, and at the next edge 120 steps that time out
          plan_lines(single, 1, 0, 1 + rounds % 5);
          plan_lines(long_line, 120, 0, 0, 1'b0);

          // passes of 1 to 4 steps that time out, each followed at the next edge by a one-step pass
          for (int i = 0; i < 8; i++) begin
            plan_lines(long_line, 1 + (rounds + i) % 4, 0, (i == 0) ? 64 : 0, 1'b0);
            plan_lines(single, 1, 0, 64);
          end
          plan_lines(long_line, 120, 0, 0, 1'b0);
          wait_plan();
          wait_pass_closed();
          rounds++;
        end
        wait_outputs();
        wait_clk(200);
        reading = 1'b0;
      end
    join
    check("status word", status_single_reads >= 3,
          $sformatf("%0d reads in %0d rounds returned a state that lasted one clk edge", status_single_reads, rounds));
  endtask

  // short passes after long ones, pauses while a tail drains
  task automatic test_drain();
    int base = case_pass("short_after_long", 0);
    int count = case_passes("short_after_long");
    int low_cycles;
    int at;
    int started;

    // the file back to back, settings written inside the long passes
    set_pass_settings(base);
    wait_settled();
    started = passes.size();
    for (int i = 0; i < count; i++) plan_pass(base + i, 0);
    fork
      for (int i = 1; i < count; i++) begin
        if (c_rate[pass_line[base + i]] != c_rate[pass_line[base + i - 1]]
            || c_scale[pass_line[base + i]] != c_scale[pass_line[base + i - 1]]
            || c_ext[pass_line[base + i]] != c_ext[pass_line[base + i - 1]])
          settings_after_start(base + i, started + i);
      end
    join_none
    wait_plan();
    wait_outputs();

    // pauses in the first steps of a pass while the previous tail drains
    set_pass_settings(base);
    wait_settled();
    for (int pause = 1; pause <= 2 * window; pause += 5) begin
      plan_pass(base + 1, 0);
      at = plan.size();
      plan_pass(base + 3, 0);
      plan[at + 1 + (pause % 3)].gap = pause;
    end
    at = plan.size();
    plan_pass(base, 0);
    plan_pass(base + 3, 0);
    plan[at + pass_length[base] + 1].gap = 9;
    plan_pass(base + 4, 1);
    wait_plan();
    wait_outputs();

    // single-step passes back to back need both drain registers
    for (int i = 0; i < 12; i++) plan_pass(base + 2, 0);
    low_cycles = 0;
    while (plan.size() > 0 || presenting) begin
      @(posedge clk);
      if (!llr_ready) low_cycles++;
    end
    check("drain", low_cycles > 0, "llr_ready never fell with both drain registers busy");
    wait_outputs();

    // short passes with gaps and random outputs
    ext_mode = 1;
    mac_mode = 1;
    for (int i = 0; i < 6; i++) plan_pass(base + 1 + (i % 4), 1);
    wait_plan();
    wait_outputs();
    ext_mode = 0;
    mac_mode = 0;
    check_status(1'b0);
  endtask

  // clk reset alone: mid-traffic and in each cycle of a configuration transfer
  task automatic reset_clk_with_plan(int pass_number, bit reload, int length = -1);
    fork
      pulse_rst_n(8, reload);
      begin
        wait (clk_reset_history[0]);
        @(posedge clk);
        plan_pass(pass_number, 0, 0, length);
      end
      begin
        logic [31:0] value;
        int held;
        held = passes_ended;
        @(posedge rst_n);
        apb_read(ADDR_SCALE, value, 0);
        apb_read(ADDR_STATUS, value, 0);
        check_status_held(value, held);
      end
    join
  endtask

  // STATUS just after rst_n is a word that the clk side held: the count before the reset (or the one
  // before it, which the crossing may still show) or the cleared count. A zero-delay simulation cannot
  // show a capture that takes bits of two words, only a word that was never held.
  function automatic void check_status_held(logic [31:0] value, int held);
    bit known;
    known = (value[15:0] == 16'(held)) || (value[15:0] == 16'(held - 1)) || (value[15:0] == 16'd0 && !value[16]);
    check("status after reset", known, $sformatf("STATUS %08h after rst_n, the clk side held %0d passes or 0", value, held));
    check("status after reset", value[31:19] == '0, $sformatf("STATUS upper bits %08h", value));
  endfunction

  task automatic test_reset_clk();
    int sustained = case_pass("sustained", 0);
    int base = case_pass("settings", 0);
    int ext_base = case_pass("ext_scale", 0);
    int targets[4];
    int limit;
    int target;

    // mid-traffic, outputs random
    set_pass_settings(sustained + 1);
    wait_settled();
    ext_mode = 1;
    mac_mode = 1;
    plan_pass(sustained + 1, 2);
    wait_clk(150);
    reset_clk_with_plan(sustained + 1, 1'b1);
    wait_clk(100);
    reset_clk_with_plan(sustained + 1, 1'b1);
    wait_plan();
    wait_outputs();
    ext_mode = 0;
    mac_mode = 0;
    check_status(1'b0);

    // one write in flight, rst_n at every clk cycle of its transfer; the targets share rate 2/3 and
    // differ in SCALE and EXT_SCALE
    targets = '{base + 1, ext_base + 1, base + 3, ext_base + 5};
    set_pass_settings(base + 3);
    wait_settled();
    limit = int'(12.0 * pclk_ns / period_ns) + 12;
    for (int i = 0; i <= limit; i++) begin
      target = targets[i % 4];
      apb_write(ADDR_SCALE, {26'd0, c_ext[pass_line[target]], c_scale[pass_line[target]]});
      wait_clk(i);
      reset_clk_with_plan(target, 1'b1, 40);
      wait_plan();
      wait_outputs();
    end

    // the last pass in full
    reset_clk_with_plan(target, 1'b1);
    wait_plan();
    wait_outputs();
    check_status(1'b0);
  endtask

  // pclk reset alone, and both resets together
  task automatic test_reset_apb();
    int sustained = case_pass("sustained", 0);
    int base = case_pass("settings", 0);
    logic [31:0] value;

    // presetn mid-traffic: the running pass keeps its settings
    set_pass_settings(sustained + 1);
    wait_settled();
    plan_pass(sustained + 1, 2);
    wait_clk(100);
    fork
      pulse_presetn(8);
      begin
        @(posedge presetn);
        apb_read(ADDR_SCALE, value, 0);
        apb_read(ADDR_CTRL, value, 0);
      end
    join
    wait_plan();
    wait_settled();
    plan_pass(base, 0);
    wait_plan();
    wait_outputs();

    // presetn in each pclk cycle of a transfer
    for (int i = 0; i <= 12; i++) begin
      apb_write(ADDR_SCALE, 32'h0000_0039);
      fork
        begin
          repeat (i) @(posedge pclk);
          pulse_presetn(8);
        end
        begin
          @(posedge presetn);
          apb_read(ADDR_SCALE, value, 0);
        end
      join
      wait_settled();
      plan_pass(base, i % 3);
      wait_plan();
    end
    wait_outputs();

    // both together mid-traffic, the next pass at the reset values
    set_pass_settings(sustained + 1);
    wait_settled();
    plan_pass(sustained + 1, 0);
    wait_clk(120);
    fork
      pulse_both(1'b1);
      begin
        wait (clk_reset_history[0]);
        @(posedge clk);
        plan_pass(base, 0);
      end
      begin
        @(posedge presetn);
        apb_read(ADDR_SCALE, value, 0);
      end
    join
    wait_plan();
    wait_outputs();

    // both together in each pclk cycle of a transfer
    for (int i = 0; i <= 12; i++) begin
      apb_write(ADDR_SCALE, 32'h0000_0039);
      fork
        begin
          repeat (i) @(posedge pclk);
          pulse_both(1'b0);
        end
        begin
          @(posedge presetn);
          apb_read(ADDR_SCALE, value, 0);
        end
      join
      wait_settled();
      plan_pass(base, 0);
      wait_plan();
    end
    wait_outputs();
    wait_settled();
    check_status(1'b0);
  endtask

  // settings of pass `pass_number`, written in the pass before it so that the SCALE access ends just after
  // that pass has started, while the tail of the pass before it (`ending`) is still to leave
  task automatic settings_in_drain(int pass_number, int ending);
    int ending_length;
    int left;
    int lead;
    while (passes.size() <= ending) @(posedge clk);
    ending_length = pass_length[pass_of_line(steps[passes[ending].first].line)];

    // at full rate the last step of `ending` is accepted `left` cycles on, and the access ends 2.5 pclk
    // cycles after the falling pclk edge that starts the write
    lead = $rtoi(2.5 * pclk_ns / period_ns) - 2;
    do begin
      @(negedge pclk);
      left = ending_length - passes[ending].count;
    end while (left > lead);
    fork
      begin
        @(posedge pclk iff (psel && penable && pwrite && paddr == ADDR_SCALE));
        check("write in drain", passes.size() == ending + 2 && passes[ending + 1].open
                           && ext_next < passes[ending].first + passes[ending].count,
              $sformatf("SCALE write for line %0d ends outside the drain of pass %0d (%0d passes, ext at step %0d of %0d)",
                        pass_line[pass_number], ending, passes.size(), ext_next,
                        passes[ending].first + passes[ending].count));
      end
    join_none
    apb_write(ADDR_SCALE, {26'($urandom), c_ext[pass_line[pass_number]], c_scale[pass_line[pass_number]]}, 4'hf, 0);
    if (reg_rate != c_rate[pass_line[pass_number]])
      apb_write(ADDR_CTRL, {31'($urandom) << 1, c_rate[pass_line[pass_number]]}, 4'hf, 0);
  endtask

  // every EXT_SCALE at both rates, changes between passes and writes during passes
  task automatic test_ext_scale();
    int base = case_pass("ext_scale", 0);
    int short_base = case_pass("ext_scale", 8);
    int started;
    int line;
    int count;
    int next;
    bit change;

    // back to back at full rate, the next pass's settings written while the tail of the pass before drains
    set_pass_settings(base);
    wait_settled();
    started = passes.size();
    for (int i = 0; i < 8; i++) plan_pass(base + i, 0);
    fork
      begin
        settings_after_start(base + 1, started + 1);
        for (int i = 2; i < 8; i++) settings_in_drain(base + i, started + i - 2);
      end
    join_none
    wait_plan();
    wait_outputs();

    // gaps and random readiness, so steps of every EXT_SCALE drain and leave from positions 0 to 5
    ext_mode = 1;
    mac_mode = 1;
    ready_percent = 60;
    run_passes("ext_scale", 0, 8, 1);

    // back to back with a few gaps
    ready_percent = 85;
    set_pass_settings(base);
    wait_settled();
    started = passes.size();
    for (int i = 0; i < 8; i++) plan_pass(base + i, 2);
    fork
      for (int i = 1; i < 8; i++) settings_after_start(base + i, started + i);
    join_none
    wait_plan();
    wait_outputs();
    ext_mode = 0;
    mac_mode = 0;

    // short passes: where the next pass changes the settings, they are written in a pause halfway through
    // the pass, so that its tail and the next pass's fill both drain registers with different EXT_SCALE
    set_pass_settings(short_base);
    wait_settled();
    for (int i = 0; i < 6; i++) begin
      line = pass_line[short_base + i];
      count = pass_length[short_base + i];
      next = (i < 5) ? pass_line[short_base + i + 1] : line;
      change = c_rate[line] != c_rate[next] || c_scale[line] != c_scale[next] || c_ext[line] != c_ext[next];
      if (change && count > 1) begin
        plan_lines(line, count / 2, 0, 0, 1'b0);
        wait_plan();
        set_pass_settings(short_base + i + 1, 0);
        wait_settled();
        plan_lines(line + count / 2, count - count / 2, 0, 0);
      end else begin
        plan_pass(short_base + i, 0);
        if (change) begin
          wait_plan();
          set_pass_settings(short_base + i + 1, 0);
          wait_settled();
        end
      end
    end
    wait_plan();
    wait_outputs();

    // every app - L from -29 to 29 on both coded bits at every EXT_SCALE
    for (int e = 0; e < 4; e++) begin
      for (int coded = 0; coded < 2; coded++) begin
        check("scaling values", &differences_seen[e][coded],
              $sformatf("EXT_SCALE %0d, coded bit %s: app - L met %059b (one bit per value, 29 down to -29)", e,
                        coded ? "b" : "a", differences_seen[e][coded]));
      end
    end
    check_status(1'b0);
  endtask

  // an address of each offset class: a register, outside the table (often an alias of a setting in the upper
  // address bits), or unaligned
  function automatic logic [11:0] address_in(int place);
    case (place)
      5: return ($urandom_range(1, 0) == 1) ? {7'($urandom_range(127, 1)), 5'(4 * $urandom_range(2, 0))}
                                            : 12'(4 * $urandom_range(1023, 5));
      6: return {10'($urandom_range(4, 0)), 2'($urandom_range(3, 1))};
      default: return 12'(4 * place);
    endcase
  endfunction

  // unprivileged write number k: offset class k % 7 unless given and strobes k % 16, so that 112 consecutive
  // numbers meet every pair, pprot 0, 2, 4 and 6 in turn, and data that would change the setting aimed at
  int unprivileged_count = 0;

  task automatic unprivileged_write(int number, bit chain = 1'b0, int place = -1, int start_wait = 0);
    logic [11:0] addr;
    logic [31:0] data;
    logic [15:0] timeout;
    addr = address_in((place < 0) ? number % 7 : place);
    data = $urandom;
    case (addr[4:2])
      3'd0: data[0] = !reg_rate;
      3'd1: data[5:0] = {reg_ext_scale, reg_scale} ^ 6'($urandom_range(63, 1));
      3'd2: begin
        // small values would end the pauses of later passes by a timeout
        do begin
          case ($urandom_range(2, 0))
            0: timeout = 16'($urandom_range(200, 1));
            1: timeout = 16'd0;
            default: timeout = 16'($urandom);
          endcase
        end while (((timeout != 0 && timeout < 64) ? 16'd64 : timeout) == reg_timeout);
        data[15:0] = timeout;
      end
      default: ;
    endcase
    apb_write(addr, data, 4'(number), start_wait, 2 * (unprivileged_count % 4), chain);
    unprivileged_count++;
  endtask

  task automatic read_settings();
    logic [31:0] value;
    apb_read(ADDR_CTRL, value, 0, -1, 1'b1);
    apb_read(ADDR_SCALE, value, 0, -1, 1'b1);
    apb_read(ADDR_TIMEOUT, value, 0);
  endtask

  // the first step of the pass is offered in the first clk cycle after the load bound
  task automatic plan_after_load(int pass_number);
    plan_pass(pass_number, 0, $rtoi((change_end - $realtime) / period_ns) + 1);
  endtask

  // the reset values leave at the first pclk edge out of reset at the latest, and a transfer with none in
  // flight ends its four phases within the long load bound less the short one
  function automatic realtime reset_transfer_end(realtime released);
    return released + 7.0 * pclk_ns + 8.0 * period_ns;
  endfunction

  // setup phase of the first write after presetn against the edge at which pready rises: one cycle before
  // it (wait states), ending at it, and in the first cycle with pready high
  bit [2:0] presetn_setup_seen = '0;

  // presetn alone between passes, then an unprivileged write to setting `place`, whose setup phase starts at
  // the `delay`-th falling pclk edge after the pin rises, read back at once. With `timed`, a privileged SCALE
  // write follows as soon as the reset values' transfer has ended, and its pass starts just after the short
  // load bound, so that a transfer started by the unprivileged write would hold back that load.
  task automatic write_after_presetn(int delay, int place, bit timed, int number);
    int timed_pass = case_pass("settings", 2);
    logic [11:0] address = 12'(4 * place);
    logic [31:0] value;
    realtime released;
    realtime setup_end;
    realtime bound;
    int cycles;
    int waits;

    // settings apart from the reset values, and no transfer in flight
    apb_write(ADDR_CTRL, 32'd1);
    apb_write(ADDR_SCALE, 32'h0000_0039);
    apb_write(ADDR_TIMEOUT, 32'd300);
    while ($realtime < settings_sent + quiet_time()) @(posedge pclk);

    fork
      pulse_presetn(8);
      begin
        @(posedge presetn);
        fork
          begin
            @(posedge psel);
            setup_end = $realtime + 0.5 * pclk_ns;
          end
          begin
            @(negedge pclk iff pready);
            released = $realtime - 0.5 * pclk_ns;
          end
        join
      end
      begin
        @(posedge presetn);
        unprivileged_write(number, 1'b1, place, delay);
        apb_read(address, value, 0);
      end
    join
    cycles = $rtoi((setup_end - released) / pclk_ns + 1.5) - 1;
    if (cycles >= -1 && cycles <= 1) presetn_setup_seen[cycles + 1] = 1'b1;

    if (timed) begin
      // counted as sent so that the reset values' transfer has ended a quiet time later
      settings_sent = reset_transfer_end(released) - quiet_time();
      waits = $rtoi($ceil((reset_transfer_end(released) - released) / pclk_ns))
              - $rtoi(($realtime - released) / pclk_ns) - 2;
      check("test plan", waits >= 1, "no room for the timed write after presetn");
      apb_write(ADDR_SCALE, {26'($urandom), c_ext[pass_line[timed_pass]], c_scale[pass_line[timed_pass]]}, 4'hf,
                waits, -1, 1'b1, 1'b1);
      bound = change_end;
      plan_after_load(timed_pass);
      read_settings();
      wait_plan();
      check("short load bound", passes[passes.size() - 1].start_time > bound
                                && passes[passes.size() - 1].start_time <= bound + 2.5 * period_ns,
            $sformatf("pass after presetn started %0.3f ns after its load bound",
                      passes[passes.size() - 1].start_time - bound));
    end else begin
      read_settings();
      wait_settled();
      plan_pass(case_pass("settings", 0), 0);
      wait_plan();
    end
    wait_outputs();
  endtask

  // rst_n alone between passes, `phase` clk cycles after a pclk edge, with the first step of a pass at the
  // settings held before offered in the first cycle after it, and an unprivileged write to setting `place`,
  // whose setup phase starts at the `delay`-th falling pclk edge after the pin rises, read back at once while
  // the pclk side sends the settings again
  task automatic write_after_rst_n(int phase, int delay, int place, int pass_number, int number);
    logic [31:0] value;
    realtime released;
    set_pass_settings(pass_number);
    while ($realtime < settings_sent + quiet_time()) @(posedge pclk);
    @(posedge pclk);
    wait_clk(phase);
    fork
      pulse_rst_n(8, 1'b1);
      begin
        wait (clk_reset_history[0]);
        @(posedge clk);
        plan_pass(pass_number, 0);
      end
      begin
        @(posedge rst_n);
        unprivileged_write(number, 1'b1, place, delay);
        apb_read(12'(4 * place), value, 0);
      end
      begin
        @(posedge rst_n);
        released = $realtime;
        while (!llr_ready && $realtime < released + settle_time()) @(negedge clk);
        check("write after reset", llr_ready, "llr_ready still low a settling time after rst_n");
      end
    join
    wait_plan();
    wait_outputs();
  endtask

  // unprivileged writes at every offset with every strobe pattern, between passes, during passes and while a
  // settings transfer is in flight; privileged writes and reads with every pprot
  task automatic test_privilege();
    int settings_base = case_pass("settings", 0);
    int ext_base = case_pass("ext_scale", 0);
    int timed[9];
    realtime bounds[9];
    int first;
    int number;
    int flight;
    int timeout_pass;
    logic [11:0] address;
    logic [31:0] value;

    // reads of every offset class with every pprot, and privileged writes with random data and strobes
    for (int prot = 0; prot < 8; prot++) begin
      for (int place = 0; place < 7; place++) apb_read(address_in(place), value, 0, prot);
    end
    for (int round = 0; round < 28; round++) begin
      apb_write(address_in(round % 7), $urandom, 4'($urandom), 0, 2 * (round % 4) + 1);
      read_settings();
    end

    // between passes: 28 unprivileged writes, each read back, then a pass at the privileged settings
    apb_write(ADDR_TIMEOUT, 32'd0);
    number = 0;
    for (int i = 0; i < 4; i++) begin
      set_pass_settings(settings_base + i);
      wait_settled();
      repeat (28) begin
        unprivileged_write(number++);
        read_settings();
      end
      plan_pass(settings_base + i, 0);
      wait_plan();
    end
    wait_outputs();

    // timed rate writes: each follows an unprivileged write to a setting back to back and has two more behind
    // it, and its pass starts just after the short load bound. Unprivileged writes to the settings go on at
    // least every 4 pclk cycles until the next rate write, so that every transfer meets one, and a transfer
    // started by any of them, or one that follows the transfer in flight, is still running then and holds back
    // that write's load past its pass start.
    for (int j = 0; j < 4; j++) timed[j] = case_pass("extreme", j);
    for (int j = 0; j < 3; j++) timed[4 + j] = case_pass("ties", j);
    timed[7] = case_pass("random", 0);
    timed[8] = case_pass("erased", 0);
    apb_write(ADDR_SCALE, {26'($urandom), 2'd0, 4'd15});
    apb_write(ADDR_CTRL, 32'd1);
    first = passes.size();
    flight = 0;
    number = 0;
    for (int j = 0; j < 9; j++) begin
      forever begin
        unprivileged_write(number, 1'b1, number % 3);
        number++;
        if ($realtime + pclk_ns >= settings_sent + quiet_time() && passes.size() == first + j
            && (j == 0 || !passes[first + j - 1].open)) break;
        if (number % 2 == 0) apb_read(12'(4 * (number / 2 % 3)), value, 0, -1, 1'b1);
      end
      apb_write(ADDR_CTRL, {31'($urandom) << 1, c_rate[pass_line[timed[j]]]}, 4'hf, 0, -1, 1'b1, 1'b1);
      bounds[j] = change_end;
      plan_after_load(timed[j]);
      unprivileged_write(flight++, 1'b1);
      unprivileged_write(flight++, 1'b1);
    end
    read_settings();
    wait_plan();
    for (int j = 0; j < 9; j++) begin
      check("short load bound", passes[first + j].start_time > bounds[j]
                                && passes[first + j].start_time <= bounds[j] + 2.5 * period_ns,
            $sformatf("pass %0d started %0.3f ns after its load bound", first + j, passes[first + j].start_time - bounds[j]));
    end
    wait_outputs();

    // during passes: the ext_scale passes with gaps and a pause of 1,200 cycles; the next pass's settings are
    // written just after each pass starts, two unprivileged writes follow them back to back, and more go on,
    // each read back, while the pass runs
    set_pass_settings(ext_base);
    wait_settled();
    first = passes.size();
    for (int i = 0; i < 8; i++) begin
      plan_pass(ext_base + i, 1);
      plan[plan.size() - pass_length[ext_base + i] / 2].gap = 1200;
    end
    number = 0;
    for (int i = 0; i < 8; i++) begin
      while (passes.size() <= first + i) @(posedge clk);
      if (i < 7) begin
        apb_write(ADDR_CTRL, {31'($urandom) << 1, c_rate[pass_line[ext_base + i + 1]]}, 4'hf, 0, -1, 1'b1);
        apb_write(ADDR_SCALE, {26'($urandom), c_ext[pass_line[ext_base + i + 1]], c_scale[pass_line[ext_base + i + 1]]},
                  4'hf, 0, -1, 1'b1);
        unprivileged_write(flight++, 1'b1);
        unprivileged_write(flight++, 1'b1);
        read_settings();
      end
      while (passes[first + i].open) begin
        unprivileged_write(number++);
        read_settings();
      end
    end
    wait_plan();
    wait_outputs();

    // in flight: a privileged write of a setting's own value starts a transfer, and two unprivileged writes
    // follow it back to back; 56 rounds meet every offset class with every strobe pattern, and each setting
    // with every privileged pprot
    for (int round = 0; round < 56; round++) begin
      address = 12'(4 * (round % 3));
      apb_write(address, register_value(address), 4'($urandom), 0, 2 * (round % 4) + 1, 1'b1);
      unprivileged_write(flight++, 1'b1);
      unprivileged_write(flight++, 1'b1);
      read_settings();
    end
    wait_settled();
    plan_pass(ext_base + 7, 0);
    wait_plan();

    // a timeout of 64 kept against unprivileged writes of 0 and 65,535: two runs of a pass that ends by it
    timeout_pass = case_pass("timeout", 2);
    set_pass_settings(timeout_pass);
    apb_write(ADDR_TIMEOUT, 32'd64);
    wait_settled();
    apb_write(ADDR_TIMEOUT, 32'd0, 4'b0011, 0, 0);
    apb_write(ADDR_TIMEOUT, 32'h0000_ffff, 4'b0011, 0, 6);
    read_settings();
    repeat (2) begin
      plan_pass(timeout_pass, 0);
      wait_plan();
      wait_pass_closed();
    end
    wait_outputs();
    check_status(1'b0);

    // every offset class with every strobe pattern in each case, and every pprot
    for (int place = 0; place < 7; place++) begin
      check("unprivileged writes", &unprivileged_between[place] && &unprivileged_during[place]
                                   && &unprivileged_in_flight[place],
            $sformatf("offset class %0d, strobe patterns met between passes %016b, during passes %016b, in flight %016b",
                      place, unprivileged_between[place], unprivileged_during[place], unprivileged_in_flight[place]));
      check("pprot values", &write_protections[place] && &read_protections[place],
            $sformatf("offset class %0d, pprot values met by writes %08b, by reads %08b", place,
                      write_protections[place], read_protections[place]));
    end

    // the first write after each reset alone, unprivileged, at each setting
    for (int i = 0; i < 12; i++) write_after_presetn(1 + i % 3, (i < 9) ? i / 3 : (i + 1) % 3, i < 9, 16 * i + 15);
    check("write after reset", &presetn_setup_seen,
          $sformatf("setup phases after presetn met %03b (first cycle with pready high, ending where it rises, before)",
                    presetn_setup_seen));
    for (int i = 0; i < 12; i++) begin
      write_after_rst_n(i, 1 + i % 3, (i / 3) % 3, case_pass("ext_scale", (i % 2) ? 7 : 5), 16 * i + 15);
    end
    check_status(1'b0);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "gaps": test_gaps();
      "pauses": test_pauses();
      "directed": test_directed();
      "extremes": test_extremes();
      "settings": test_settings();
      "timeout": test_timeout();
      "drain": test_drain();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "ext_scale": test_ext_scale();
      "privilege": test_privilege();
      default: check("test plan", 0, {"unknown test ", name});
    endcase
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    load_file("sustained");
    load_file("random");
    load_file("pauses");
    load_file("settings");
    load_file("short_after_long");
    load_file("extreme");
    load_file("erased");
    load_file("ties");
    load_file("timeout");
    load_file("start_states");
    load_file("all_states");
    load_file("ext_scale");
    wait_clk(1);
    start_up();
    run_test(test_name);
    wait_outputs();
    finish_run();
  end

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("limit_cycles=%d", limit)) limit = 400000;
    wait (cycle >= limit);
    check("watchdog", 0, $sformatf("run exceeded %0d cycles", limit));
    finish_run();
  end

  task automatic finish_run();
    string names[$];
    foreach (checks[group]) names.push_back(group);
    check("steps", ext_next == steps.size() && mac_next == steps.size(),
          $sformatf("%0d steps accepted, %0d ext and %0d mac outputs", steps.size(), ext_next, mac_next));
    $display("FIGURE latency_cycles %0d", worst_latency);
    foreach (names[i]) $display("check %s: %0d checked, %0d failed", names[i], checks[names[i]], failures[names[i]]);
    $display("run %s: %0d steps in %0d passes, %0d flushed by reset, %0d latencies checked", test_name, steps.size(),
             passes.size(), flushed, latency_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

endmodule
