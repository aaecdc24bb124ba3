// Worsted-OMB testbench package

package omb_tb_pkg;
  import omb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_ORIGIN_X = 12'h004;
  localparam logic [11:0] REG_ORIGIN_Y = 12'h008;
  localparam logic [11:0] REG_ORIGIN_Z = 12'h00c;
  localparam logic [11:0] REG_SHIFT = 12'h010;
  localparam logic [11:0] REG_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_RATIO = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01c;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_CORE_STATUS = 12'h024;
  // [7:0] is the revision, 0x02 from release 2.1
  localparam logic [31:0] ID_VALUE = 32'h4f4d_4202;

  // STATUS bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_SENDING = 1;
  localparam int STATUS_UNMAPPED = 2;

  // One AHB-Lite transfer as the bench drives it. It is taken only when sel, trans[1] and ready are all high.
  typedef struct packed {
    logic sel;
    logic [1:0] trans;
    logic ready;
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
  } transfer_t;

  function automatic transfer_t transfer(bit write, logic [11:0] addr, logic [31:0] data = 32'h0);
    transfer_t result;
    result.sel = 1'b1;
    result.trans = 2'b10;
    result.ready = 1'b1;
    result.write = write;
    result.addr = addr;
    result.data = data;
    return result;
  endfunction

  // point beat flags
  localparam int FLAG_POINT = 48;
  localparam int FLAG_LAST = 49;
  localparam int FLAG_FIRST = 50;
  // Bench-only marks in a directed case beat, in flag bits that the design ignores. After a beat with FLAG_STREAM the
  // bench sends the next beat without waiting for the quiescent status. After one with FLAG_OVERLAP it sends the
  // next beat once CORE_STATUS shows an analysis busy, and after one with FLAG_RESET it waits for the quiescent
  // status and resets the core. The last two count only with the other mark bits clear, because older cases set
  // bits 61 to 63 together, and those beats are streamed.
  localparam int FLAG_STREAM = 63;
  localparam int FLAG_OVERLAP = 62;
  localparam int FLAG_RESET = 61;

  // moment fields in a record
  localparam int M_COUNT = 0;
  localparam int M_SX = 1;
  localparam int M_SY = 2;
  localparam int M_SZ = 3;
  localparam int M_XX = 4;
  localparam int M_YY = 5;
  localparam int M_ZZ = 6;
  localparam int M_XY = 7;
  localparam int M_XZ = 8;
  localparam int M_YZ = 9;
  localparam int FIELDS = 10;

  localparam int NODES = 1024;

  // errors and time
  int errors = 0;
  longint core_cycle = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("check failed at cycle %0d (%0t): %s", core_cycle, $time, what);
  endfunction

  // xorshift generator, the same sequence in every simulator
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5851_f42d, seed};
    repeat (4) void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // point beats
  function automatic logic [63:0] point_beat(int x, int y, int z, bit last = 0, bit first = 0);
    logic [63:0] beat = '0;
    beat[15:0] = x[15:0];
    beat[31:16] = y[15:0];
    beat[47:32] = z[15:0];
    beat[FLAG_POINT] = 1'b1;
    beat[FLAG_LAST] = last;
    beat[FLAG_FIRST] = first;
    return beat;
  endfunction

  function automatic bit overlaps(logic [63:0] beat);
    return beat[FLAG_STREAM:FLAG_RESET] == 3'b010;
  endfunction

  function automatic bit resets(logic [63:0] beat);
    return beat[FLAG_STREAM:FLAG_RESET] == 3'b001;
  endfunction

  function automatic logic [63:0] last_beat();
    logic [63:0] beat = '0;
    beat[FLAG_LAST] = 1'b1;
    return beat;
  endfunction

  // quantize one beat against a configuration set
  function automatic bit quantize(logic [63:0] beat, config_t cfg, output point_t q);
    logic [15:0] origin [3];
    logic signed [16:0] difference;
    logic signed [16:0] scaled;
    logic [11:0] coord [3];
    bit in_tile = 1;
    origin[0] = cfg.origin_x;
    origin[1] = cfg.origin_y;
    origin[2] = cfg.origin_z;
    for (int axis = 0; axis < 3; axis++) begin
      difference = $signed({beat[16*axis+15], beat[16*axis +: 16]}) - $signed({origin[axis][15], origin[axis]});
      scaled = difference >>> cfg.shift;
      if (scaled < 0 || scaled > 17'sd4095)
        in_tile = 0;
      coord[axis] = scaled[11:0];
    end
    q.x = coord[0];
    q.y = coord[1];
    q.z = coord[2];
    return in_tile;
  endfunction

  function automatic int octant(point_t q, int level);
    int bit_index = 12 - level;
    return {29'd0, q.z[bit_index], q.y[bit_index], q.x[bit_index]};
  endfunction

  function automatic string config_text(config_t cfg);
    return $sformatf("origin (%0d, %0d, %0d) shift %0d threshold %0d ratio %0d",
                     $signed(cfg.origin_x), $signed(cfg.origin_y), $signed(cfg.origin_z),
                     cfg.shift, cfg.threshold, cfg.ratio);
  endfunction

  // One tile as the bench sent it, and what its export showed. The sets that the tile may run on are filled in
  // when its first beat is taken, unless a run has given them.
  class tile_t;
    string label;
    config_t cfg[$];
    bit cfg_given;
    longint first_cycle;
    logic [63:0] beats[$];
    logic [127:0] expected[$];
    logic [127:0] packet[$];
    bit exported;
    int chosen;
    int accepted;
    int dropped;
    int records;
    int splits;
    int refusals;
    int full_refusals;
    int sat_drops;
    int pending;
    int saturated;
    int exact_cubes;
    int bounded_cubes;
    // beat index from which the core is known to hold a given number of splits
    int barrier_beat [$];
    int barrier_splits [$];

    function new(string label);
      this.label = label;
      cfg_given = 0;
      first_cycle = -1;
      exported = 0;
      chosen = 0;
      accepted = 0;
      dropped = 0;
      records = 0;
      splits = 0;
      refusals = 0;
      full_refusals = 0;
      sat_drops = 0;
      pending = 0;
      saturated = 0;
      exact_cubes = 0;
      bounded_cubes = 0;
    endfunction
  endclass

  // decoded record of one node
  typedef struct packed {
    logic found;
    logic [9:0] node;
    logic [3:0] depth;
    logic internal;
    logic analyzed;
    logic pending;
    logic saturated;
    logic [6:0] child;
    logic signed [15:0] lambda_max;
    logic signed [15:0] lambda_mid;
    logic signed [15:0] lambda_min;
    logic [15:0] count;
    logic [27:0] sx;
    logic [27:0] sy;
    logic [27:0] sz;
    logic [39:0] xx;
    logic [39:0] yy;
    logic [39:0] zz;
    logic [39:0] xy;
    logic [39:0] xz;
    logic [39:0] yz;
  } record_t;

  function automatic record_t decode_record(logic [127:0] header, logic [127:0] slice_a,
                                            logic [127:0] slice_b, logic [127:0] slice_c);
    record_t r;
    r.found = 1'b1;
    r.node = header[123:114];
    r.depth = header[113:110];
    r.internal = header[109];
    r.analyzed = header[108];
    r.pending = header[107];
    r.saturated = header[106];
    r.child = header[102:96];
    r.lambda_max = header[47:32];
    r.lambda_mid = header[31:16];
    r.lambda_min = header[15:0];
    r.xx = slice_a[119:80];
    r.yy = slice_a[79:40];
    r.zz = slice_a[39:0];
    r.xy = slice_b[119:80];
    r.xz = slice_b[79:40];
    r.yz = slice_b[39:0];
    r.count = slice_c[99:84];
    r.sx = slice_c[83:56];
    r.sy = slice_c[55:28];
    r.sz = slice_c[27:0];
    return r;
  endfunction

  function automatic record_t find_record(tile_t tile, int node);
    record_t r = '0;
    for (int index = 0; index + 4 <= tile.packet.size(); index += 4) begin
      if (tile.packet[index][127:124] != BEAT_HEADER)
        break;
      if (int'(tile.packet[index][123:114]) == node)
        return decode_record(tile.packet[index], tile.packet[index+1], tile.packet[index+2], tile.packet[index+3]);
    end
    return r;
  endfunction

  // tables of the tile being checked, by node
  bit rec_valid [NODES];
  record_t rec [NODES];
  longint rec_m [NODES][FIELDS];
  longint exp_m [NODES][FIELDS];
  longint sub_m [NODES][FIELDS];
  longint unsure [NODES];
  longint sure_m [NODES][FIELDS];
  point_t points [$];
  int point_low [$];
  int point_high [$];
  int point_path [$];
  int through [NODES][$];
  int cube_x [NODES];
  int cube_y [NODES];
  int cube_z [NODES];
  int cube_size [NODES];
  int block_parent [128];
  int tiles_checked = 0;

  function automatic void add_point(ref longint sums [FIELDS], point_t q);
    longint x = longint'(q.x);
    longint y = longint'(q.y);
    longint z = longint'(q.z);
    sums[M_COUNT] += 1;
    sums[M_SX] += x;
    sums[M_SY] += y;
    sums[M_SZ] += z;
    sums[M_XX] += x * x;
    sums[M_YY] += y * y;
    sums[M_ZZ] += z * z;
    sums[M_XY] += x * y;
    sums[M_XZ] += x * z;
    sums[M_YZ] += y * z;
  endfunction

  function automatic string field_name(int field);
    string names [FIELDS] = '{"count", "x", "y", "z", "xx", "yy", "zz", "xy", "xz", "yz"};
    return names[field];
  endfunction

  // every field of a record against the sums of the points that it must hold
  function automatic void check_record_sums(string what, record_t r, logic [63:0] beats [$], config_t cfg);
    longint held [FIELDS];
    longint sums [FIELDS];
    point_t q;
    held[M_COUNT] = longint'(r.count);
    held[M_SX] = longint'(r.sx);
    held[M_SY] = longint'(r.sy);
    held[M_SZ] = longint'(r.sz);
    held[M_XX] = longint'(r.xx);
    held[M_YY] = longint'(r.yy);
    held[M_ZZ] = longint'(r.zz);
    held[M_XY] = longint'(r.xy);
    held[M_XZ] = longint'(r.xz);
    held[M_YZ] = longint'(r.yz);
    for (int field = 0; field < FIELDS; field++)
      sums[field] = 0;
    foreach (beats[index])
      if (beats[index][FLAG_POINT] && quantize(beats[index], cfg, q))
        add_point(sums, q);
    for (int field = 0; field < FIELDS; field++) begin
      if (held[field] != sums[field]) begin
        fail($sformatf("%s: %s holds %0d, its %0d points give %0d", what, field_name(field), held[field],
                       sums[M_COUNT], sums[field]));
        return;
      end
    end
  endfunction

  // sums of points that all lie in the cube of a node
  function automatic void check_in_cube(string where, string what, longint sums [FIELDS], int node);
    longint count = sums[M_COUNT];
    longint low [3];
    longint high [3];
    longint first [3];
    longint square [3];
    longint product [3];
    bit bad = 0;
    low[0] = cube_x[node];
    low[1] = cube_y[node];
    low[2] = cube_z[node];
    for (int axis = 0; axis < 3; axis++) begin
      high[axis] = low[axis] + cube_size[node] - 1;
      first[axis] = sums[M_SX + axis];
      square[axis] = sums[M_XX + axis];
      if (first[axis] < count * low[axis] || first[axis] > count * high[axis])
        bad = 1;
      if (square[axis] < count * low[axis] * low[axis] || square[axis] > count * high[axis] * high[axis])
        bad = 1;
      if (count * square[axis] < first[axis] * first[axis])
        bad = 1;
    end
    product[0] = sums[M_XY];
    product[1] = sums[M_XZ];
    product[2] = sums[M_YZ];
    if (product[0] < count * low[0] * low[1] || product[0] > count * high[0] * high[1]
        || product[1] < count * low[0] * low[2] || product[1] > count * high[0] * high[2]
        || product[2] < count * low[1] * low[2] || product[2] > count * high[1] * high[2])
      bad = 1;
    if (count < 0 || (count == 0 && (first[0] != 0 || first[1] != 0 || first[2] != 0)))
      bad = 1;
    if (bad)
      fail($sformatf("%s: %s %0d points with sums (%0d, %0d, %0d) outside the cube at (%0d, %0d, %0d) of size %0d",
                     where, what, count, first[0], first[1], first[2], low[0], low[1], low[2], cube_size[node]));
  endfunction

  // check one exported tile against the points that the bench sent
  function automatic void check_tile(tile_t tile);
    string where;
    int beats;
    int nodes;
    int last_node;
    int internals;
    int analyzed_leaves;
    int asked_leaves;
    int late_analysis;
    int full_low;
    int full_high;
    string caught;
    int chosen;
    int expect_accepted [$];
    int expect_dropped [$];
    longint count_total;
    longint node_sum;
    bit any_saturated;
    bit cube_saturated [NODES];
    int barrier;
    logic [127:0] trailer;
    config_t cfg;
    point_t q;
    int threshold;

    where = $sformatf("tile %0d (%s)", tiles_checked, tile.label);
    tiles_checked++;
    beats = tile.packet.size();
    tile.exported = 1;

    // compare with the reference export
    if (tile.expected.size() > 0) begin
      int shown = 0;
      if (tile.expected.size() != beats)
        fail($sformatf("%s: %0d beats exported, reference has %0d", where, beats, tile.expected.size()));
      for (int index = 0; index < beats && index < tile.expected.size(); index++) begin
        if (tile.packet[index] !== tile.expected[index] && shown < 4) begin
          fail($sformatf("%s: beat %0d is %032h, reference %032h", where, index, tile.packet[index],
                         tile.expected[index]));
          shown++;
        end
      end
    end

    // beat format
    if (beats == 0 || (beats - 1) % 4 != 0) begin
      fail($sformatf("%s: %0d beats is not four per record and a trailer", where, beats));
      return;
    end
    trailer = tile.packet[beats-1];
    if (trailer[127:124] != BEAT_TRAILER || trailer[123:120] != 0)
      fail($sformatf("%s: bad trailer %032h", where, trailer));
    nodes = (beats - 1) / 4;
    for (int node = 0; node < NODES; node++) begin
      rec_valid[node] = 0;
      for (int field = 0; field < FIELDS; field++) begin
        rec_m[node][field] = 0;
        exp_m[node][field] = 0;
        sub_m[node][field] = 0;
      end
      cube_saturated[node] = 0;
      unsure[node] = 0;
      cube_size[node] = 0;
    end
    for (int block = 0; block < 128; block++)
      block_parent[block] = -1;

    // choose the configuration set that explains the counters
    if (tile.cfg.size() == 0) begin
      fail($sformatf("%s: exported before the bench saw its first beat", where));
      return;
    end
    chosen = -1;
    foreach (tile.cfg[index]) begin
      int accepted = 0;
      int dropped = 0;
      foreach (tile.beats[beat]) begin
        if (tile.beats[beat][FLAG_POINT]) begin
          if (quantize(tile.beats[beat], tile.cfg[index], q))
            accepted++;
          else
            dropped++;
        end
      end
      expect_accepted.push_back(accepted);
      expect_dropped.push_back(dropped > 24'hffffff ? 24'hffffff : dropped);
      if (chosen < 0 && accepted == int'(trailer[95:64]) && expect_dropped[index] == int'(trailer[63:40]))
        chosen = index;
    end
    if (chosen < 0) begin
      fail({$sformatf("%s: trailer counts %0d accepted, %0d dropped, ", where, trailer[95:64], trailer[63:40]),
            $sformatf("no configuration set gives that (first gives %0d, %0d)", expect_accepted[0],
                      expect_dropped[0])});
      chosen = 0;
    end
    tile.chosen = chosen;
    cfg = tile.cfg[chosen];
    threshold = int'(cfg.threshold);

    // records
    last_node = -1;
    internals = 0;
    analyzed_leaves = 0;
    asked_leaves = 0;
    count_total = 0;
    any_saturated = 0;
    tile.pending = 0;
    tile.saturated = 0;
    for (int index = 0; index < nodes; index++) begin
      logic [127:0] header = tile.packet[4*index];
      logic [127:0] slice_a = tile.packet[4*index+1];
      logic [127:0] slice_b = tile.packet[4*index+2];
      logic [127:0] slice_c = tile.packet[4*index+3];
      record_t r;
      int node;
      int block;
      if (header[127:124] != BEAT_HEADER || slice_a[127:124] != BEAT_SLICE_A
          || slice_b[127:124] != BEAT_SLICE_B || slice_c[127:124] != BEAT_SLICE_C) begin
        fail($sformatf("%s: record %0d has beat types %h %h %h %h", where, index, header[127:124],
                       slice_a[127:124], slice_b[127:124], slice_c[127:124]));
        return;
      end
      if (header[105:103] != 0 || header[95:48] != 0 || slice_a[123:120] != 0 || slice_b[123:120] != 0
          || slice_c[123:100] != 0)
        fail($sformatf("%s: record %0d has nonzero unused bits", where, index));
      r = decode_record(header, slice_a, slice_b, slice_c);
      node = int'(r.node);
      block = node >> 3;
      if (node <= last_node)
        fail($sformatf("%s: node %0d exported after node %0d", where, node, last_node));
      last_node = node;
      rec_valid[node] = 1;
      rec[node] = r;
      rec_m[node][M_COUNT] = longint'(r.count);
      rec_m[node][M_SX] = longint'(r.sx);
      rec_m[node][M_SY] = longint'(r.sy);
      rec_m[node][M_SZ] = longint'(r.sz);
      rec_m[node][M_XX] = longint'(r.xx);
      rec_m[node][M_YY] = longint'(r.yy);
      rec_m[node][M_ZZ] = longint'(r.zz);
      rec_m[node][M_XY] = longint'(r.xy);
      rec_m[node][M_XZ] = longint'(r.xz);
      rec_m[node][M_YZ] = longint'(r.yz);
      count_total += longint'(r.count);

      // flags
      if (r.count == 0)
        fail($sformatf("%s: node %0d exported with count 0", where, node));
      if (r.saturated != (r.count == COUNT_MAX))
        fail($sformatf("%s: node %0d saturated flag %0d with count %0d", where, node, r.saturated, r.count));
      if (r.saturated) begin
        any_saturated = 1;
        tile.saturated++;
      end
      if (r.analyzed && r.pending)
        fail($sformatf("%s: node %0d is both analyzed and pending", where, node));
      if (threshold == 0 && (r.analyzed || r.pending))
        fail($sformatf("%s: node %0d analyzed or pending with threshold 0", where, node));
      if (threshold != 0 && (int'(r.count) >= threshold) != (r.analyzed || r.pending))
        fail($sformatf("%s: node %0d count %0d threshold %0d but analyzed %0d pending %0d",
                       where, node, r.count, threshold, r.analyzed, r.pending));
      if (r.pending)
        tile.pending++;

      // eigenvalues
      if (r.analyzed && !(r.lambda_max >= r.lambda_mid && r.lambda_mid >= r.lambda_min))
        fail($sformatf("%s: node %0d eigenvalues %0d %0d %0d not sorted", where, node,
                       r.lambda_max, r.lambda_mid, r.lambda_min));
      if (!r.analyzed && (r.lambda_max != 0 || r.lambda_mid != 0 || r.lambda_min != 0))
        fail($sformatf("%s: node %0d not analyzed but has eigenvalues", where, node));

      // tree shape
      if (block == 0) begin
        if (r.depth != 1)
          fail($sformatf("%s: node %0d in block 0 has depth %0d", where, node, r.depth));
      end else if (block_parent[block] < 0) begin
        fail($sformatf("%s: node %0d in block %0d, which no exported node points to", where, node, block));
      end else if (int'(r.depth) != int'(rec[block_parent[block]].depth) + 1) begin
        fail($sformatf("%s: node %0d depth %0d under parent %0d of depth %0d", where, node, r.depth,
                       block_parent[block], rec[block_parent[block]].depth));
      end
      if (r.depth < 1 || r.depth > MAX_DEPTH)
        fail($sformatf("%s: node %0d depth %0d", where, node, r.depth));
      if (block == 0) begin
        cube_size[node] = 2048;
        cube_x[node] = (node & 1) * 2048;
        cube_y[node] = ((node >> 1) & 1) * 2048;
        cube_z[node] = ((node >> 2) & 1) * 2048;
      end else if (block_parent[block] >= 0 && cube_size[block_parent[block]] > 1) begin
        cube_size[node] = cube_size[block_parent[block]] / 2;
        cube_x[node] = cube_x[block_parent[block]] + (node & 1) * cube_size[node];
        cube_y[node] = cube_y[block_parent[block]] + ((node >> 1) & 1) * cube_size[node];
        cube_z[node] = cube_z[block_parent[block]] + ((node >> 2) & 1) * cube_size[node];
      end
      if (cube_size[node] > 0)
        check_in_cube(where, $sformatf("node %0d holds", node), rec_m[node], node);
      if (r.internal) begin
        int child = int'(r.child);
        internals++;
        if (!r.analyzed)
          fail($sformatf("%s: internal node %0d not analyzed", where, node));
        if (threshold == 0 || int'(r.count) < threshold)
          fail($sformatf("%s: internal node %0d holds %0d points, below the threshold %0d", where, node, r.count,
                         threshold));
        if (r.depth >= MAX_DEPTH)
          fail($sformatf("%s: internal node %0d at depth %0d", where, node, r.depth));
        if (!(r.lambda_max > 0 && longint'(r.lambda_min) * 256 >= longint'(cfg.ratio) * longint'(r.lambda_max)))
          fail($sformatf("%s: node %0d split with eigenvalues %0d %0d %0d at ratio %0d", where, node,
                         r.lambda_max, r.lambda_mid, r.lambda_min, cfg.ratio));
        if (child <= block)
          fail($sformatf("%s: node %0d in block %0d points to block %0d", where, node, block, child));
        else if (block_parent[child] >= 0)
          fail($sformatf("%s: block %0d has parents %0d and %0d", where, child, block_parent[child], node));
        else
          block_parent[child] = node;
      end else begin
        if (r.child != 0)
          fail($sformatf("%s: leaf %0d has child block %0d", where, node, r.child));
        if (r.analyzed)
          analyzed_leaves++;
        if (r.analyzed && r.depth < MAX_DEPTH && r.lambda_max > 0
            && longint'(r.lambda_min) * 256 >= longint'(cfg.ratio) * longint'(r.lambda_max))
          asked_leaves++;
      end
    end

    // mark cubes that hold a saturated node
    for (int node = NODES - 1; node >= 0; node--) begin
      if (rec_valid[node]) begin
        if (rec[node].saturated)
          cube_saturated[node] = 1;
        if (rec[node].internal)
          for (int octant_index = 0; octant_index < 8; octant_index++)
            if (cube_saturated[8*int'(rec[node].child) + octant_index])
              cube_saturated[node] = 1;
      end
    end

    // Walk every accepted point down the exported tree. Each point is held at one node of its path, between
    // a highest and a lowest level. Blocks are taken lowest first, so a split whose child block is among the
    // splits done at the barrier before the point cannot hold it, and one done after the next barrier could not
    // have passed it down.
    points.delete();
    point_low.delete();
    point_high.delete();
    point_path.delete();
    for (int node = 0; node < NODES; node++)
      through[node].delete();
    barrier = 0;
    foreach (tile.beats[beat]) begin
      while (barrier < tile.barrier_beat.size() && tile.barrier_beat[barrier] <= beat)
        barrier++;
      if (tile.beats[beat][FLAG_POINT] && quantize(tile.beats[beat], cfg, q)) begin
        int node = octant(q, 1);
        int level = 1;
        int index = points.size();
        int done_before = barrier == 0 ? 0 : tile.barrier_splits[barrier-1];
        int done_after = barrier < tile.barrier_splits.size() ? tile.barrier_splits[barrier] : 128;
        int low = 0;
        int high = 0;
        points.push_back(q);
        point_path.push_back(node);
        forever begin
          add_point(exp_m[node], q);
          through[node].push_back(index);
          if (!(rec_valid[node] && rec[node].internal) || level >= MAX_DEPTH)
            break;
          if (low == 0 && int'(rec[node].child) > done_before)
            low = level;
          if (high == 0 && int'(rec[node].child) > done_after)
            high = level;
          level++;
          node = 8 * int'(rec[node].child) + octant(q, level);
          point_path.push_back(node);
        end
        repeat (MAX_DEPTH - level)
          point_path.push_back(-1);
        point_low.push_back(low == 0 ? level : low);
        point_high.push_back(high == 0 ? level : high);
      end
    end

    // settle points by the counts that nodes hold
    for (int pass = 0; pass < MAX_DEPTH; pass++) begin
      bit changed = 0;
      for (int node = 0; node < NODES; node++) begin
        int level;
        int possible = 0;
        int certain = 0;
        if (!rec_valid[node] || cube_saturated[node] || through[node].size() == 0)
          continue;
        level = int'(rec[node].depth);
        foreach (through[node][entry]) begin
          int p = through[node][entry];
          if (point_low[p] <= level && level <= point_high[p]) begin
            possible++;
            if (point_low[p] == level && point_high[p] == level)
              certain++;
          end
        end
        if (possible < int'(rec[node].count) || certain > int'(rec[node].count)) begin
          if (pass == 0)
            fail($sformatf("%s: node %0d holds %0d points, between %0d and %0d of its points could be held there",
                           where, node, rec[node].count, certain, possible));
          continue;
        end
        foreach (through[node][entry]) begin
          int p = through[node][entry];
          if (point_low[p] <= level && level <= point_high[p] && point_low[p] != point_high[p]) begin
            if (possible == int'(rec[node].count)) begin
              point_low[p] = level;
              point_high[p] = level;
              changed = 1;
            end else if (certain == int'(rec[node].count)) begin
              if (point_low[p] == level)
                point_low[p] = level + 1;
              else if (point_high[p] == level)
                point_high[p] = level - 1;
              changed |= point_low[p] == level + 1 || point_high[p] == level - 1;
            end
          end
        end
      end
      if (!changed)
        break;
    end

    // sums held surely above each node, and the count of points that may be
    for (int node = 0; node < NODES; node++)
      for (int field = 0; field < FIELDS; field++)
        sure_m[node][field] = 0;
    foreach (points[p]) begin
      for (int level = 1; level <= MAX_DEPTH; level++) begin
        int node = point_path[p * MAX_DEPTH + level - 1];
        if (node < 0)
          break;
        if (point_high[p] < level)
          add_point(sure_m[node], points[p]);
        else if (point_low[p] < level)
          unsure[node]++;
      end
    end

    // subtree sums
    for (int node = NODES - 1; node >= 0; node--) begin
      for (int field = 0; field < FIELDS; field++) begin
        sub_m[node][field] = rec_m[node][field];
        if (rec_valid[node] && rec[node].internal)
          for (int octant_index = 0; octant_index < 8; octant_index++)
            sub_m[node][field] += sub_m[8*int'(rec[node].child) + octant_index][field];
      end
    end

    // A cube is exact where the points held above it are known. Otherwise their count is bounded and they lie
    // in the cube.
    tile.exact_cubes = 0;
    tile.bounded_cubes = 0;
    for (int node = 0; node < NODES; node++) begin
      longint above [FIELDS];
      if (!rec_valid[node] && exp_m[node][M_COUNT] == 0)
        continue;
      if (!rec_valid[node] && (node >> 3) != 0 && block_parent[node >> 3] < 0)
        continue;
      for (int field = 0; field < FIELDS; field++)
        above[field] = exp_m[node][field] - sub_m[node][field] - sure_m[node][field];
      if (cube_saturated[node]) begin
        if (above[M_COUNT] < 0)
          fail($sformatf("%s: cube of node %0d counts %0d, more than its %0d points", where, node,
                         sub_m[node][M_COUNT], exp_m[node][M_COUNT]));
      end else if (unsure[node] == 0) begin
        tile.exact_cubes++;
        for (int field = 0; field < FIELDS; field++) begin
          if (above[field] != 0) begin
            fail($sformatf("%s: cube of node %0d field %0d sums to %0d, its points below the nodes above give %0d",
                           where, node, field, sub_m[node][field], exp_m[node][field] - sure_m[node][field]));
            break;
          end
        end
      end else begin
        tile.bounded_cubes++;
        if (above[M_COUNT] < 0 || above[M_COUNT] > unsure[node])
          fail($sformatf("%s: cube of node %0d holds %0d of its %0d points, %0d are held above for sure and %0d may be",
                         where, node, sub_m[node][M_COUNT], exp_m[node][M_COUNT], sure_m[node][M_COUNT],
                         unsure[node]));
        else if (cube_size[node] > 0)
          check_in_cube(where, $sformatf("points held above node %0d", node), above, node);
      end
    end

    // trailer counters
    tile.accepted = int'(trailer[95:64]);
    tile.dropped = int'(trailer[63:40]);
    tile.records = int'(trailer[111:96]);
    tile.splits = int'(trailer[15:8]);
    tile.refusals = int'(trailer[7:0]);
    tile.sat_drops = int'(trailer[39:16]);
    if (tile.records != nodes)
      fail($sformatf("%s: trailer says %0d records, %0d exported", where, tile.records, nodes));
    if (tile.splits != internals)
      fail($sformatf("%s: trailer says %0d splits, %0d internal nodes exported", where, tile.splits, internals));
    if (tile.refusals != (analyzed_leaves > 255 ? 255 : analyzed_leaves))
      fail($sformatf("%s: trailer says %0d refusals, %0d analyzed leaves exported", where, tile.refusals,
                     analyzed_leaves));

    // Blocks are freed only at tree reset, so no split is refused for want of a block before the last split. An
    // analyzed leaf that meets the split rule was refused for want of one, unless its analysis was still running
    // when the last beat was taken. That can be so for the last analysis alone, and only if the bench did not see
    // the core quiescent after the beat before the last.
    tile.full_refusals = int'(trailer[119:112]);
    late_analysis = tile.barrier_beat.size() > 0 && tile.barrier_beat[$] == tile.beats.size() - 1 ? 0 : 1;
    if (internals < 127) begin
      if (tile.full_refusals != 0)
        fail($sformatf("%s: trailer says %0d splits refused for want of a block, with %0d blocks free", where,
                       tile.full_refusals, 127 - internals));
      if (asked_leaves > late_analysis)
        fail($sformatf("%s: %0d analyzed leaves meet the split rule, with %0d blocks free", where, asked_leaves,
                       127 - internals));
    end else begin
      full_high = asked_leaves > 255 ? 255 : asked_leaves;
      full_low = asked_leaves - late_analysis > 255 ? 255 : asked_leaves - late_analysis;
      caught = "";
      if (late_analysis)
        caught = ", and the tile end may have caught the last";
      if (tile.full_refusals < full_low || tile.full_refusals > full_high)
        fail($sformatf("%s: trailer counts %0d refused for want of a block, %0d analyzed leaves meet the split rule%s",
                       where, tile.full_refusals, asked_leaves, caught));
    end

    node_sum = longint'(expect_accepted[chosen]) - count_total;
    if (longint'(tile.sat_drops) != (node_sum > 64'hffffff ? 64'hffffff : node_sum))
      fail($sformatf("%s: %0d points accepted, counts add to %0d, trailer says %0d saturation drops", where,
                     expect_accepted[chosen], count_total, tile.sat_drops));
    if (!any_saturated && tile.sat_drops != 0)
      fail($sformatf("%s: %0d saturation drops without a saturated node", where, tile.sat_drops));

    $display("%s%s%s", $sformatf("tile %0d (%s): %0d records, %0d accepted, %0d dropped, %0d splits, %0d refusals, ",
                                 tiles_checked - 1, tile.label, nodes, tile.accepted, tile.dropped, tile.splits,
                                 tile.refusals),
             $sformatf("%0d of them for want of a block, %0d pending, %0d saturation drops, ", tile.full_refusals,
                       tile.pending, tile.sat_drops),
             $sformatf("%0d exact and %0d bounded cubes, set %0d", tile.exact_cubes, tile.bounded_cubes, chosen));
  endfunction

endpackage
