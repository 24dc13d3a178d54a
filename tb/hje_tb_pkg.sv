// Checksums, frames, stimulus generators and the join scoreboard of the testbench.
package hje_tb_pkg;

  localparam logic [31:0] ENGINE_ID = 32'h484A4530;
  localparam int NODES = 8;
  localparam int SLICES = 4;
  localparam int BATCH_TUPLES = 32;
  localparam int LANE_SLOTS = 8;
  localparam int RESET_RUN = 17;
  localparam int FABRIC_BUFFERS = 4;
  localparam logic [3:0] KIND_BATCH = 4'd1;
  localparam logic [3:0] KIND_CREDIT = 4'd2;
  localparam logic [3:0] KIND_RESET = 4'd15;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_NODE = 8'h01;
  localparam logic [7:0] REG_COUNT = 8'h02;
  localparam logic [7:0] REG_CTRL = 8'h03;
  localparam logic [7:0] REG_STATE = 8'h04;
  localparam logic [7:0] REG_SELECT = 8'h05;
  localparam logic [7:0] REG_SLICE_STATUS = 8'h06;
  localparam logic [7:0] REG_SHUFFLE_STATUS = 8'h07;
  localparam logic [7:0] REG_MATCHES = 8'h08;
  localparam logic [7:0] REG_TUPLES = 8'h09;

  localparam int STATE_IDLE = 0;
  localparam int STATE_BUILD = 1;
  localparam int STATE_BUILD_DONE = 2;
  localparam int STATE_PROBE = 3;
  localparam int STATE_PROBE_DONE = 4;

  // FAILURE COUNT
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("[%0t] BENCH ERROR: %s", $time, message);
    end
  endfunction

  // CHECKSUMS
  function automatic logic [31:0] key_hash(logic [31:0] key);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < 32; i++) begin
      crc = (crc[0] ^ key[i]) ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // Running CRC-32 over tuples, each as eight bytes least significant first;
  // start from all ones and invert at the end.
  function automatic logic [31:0] crc32_add(logic [31:0] crc, logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      crc = (crc[0] ^ value[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_of(logic [127:0] beat);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 127; i >= 16; i--) begin
      crc = (crc[15] ^ beat[i]) ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // HASH FIELDS
  function automatic int node_of(logic [31:0] key);
    logic [31:0] h = key_hash(key);
    return int'(h[2:0]);
  endfunction

  function automatic int slice_of(logic [31:0] key);
    logic [31:0] h = key_hash(key);
    return int'(h[4:3]);
  endfunction

  function automatic int bucket_of(logic [31:0] key, int bits);
    logic [31:0] h = key_hash(key);
    return int'(h[13:5]) & ((1 << bits) - 1);
  endfunction

  function automatic int stash_of(logic [31:0] key);
    logic [31:0] h = key_hash(key);
    return int'(h[20:14]);
  endfunction

  // Key whose hash agrees with want on the mask bits. The hash is an affine
  // bijection of the key, so a key is found by elimination rather than search,
  // and noise picks one of the many keys that qualify.
  function automatic logic [31:0] key_with_hash(logic [31:0] want, logic [31:0] mask,
                                                logic [31:0] noise);
    logic [31:0] combo[32];
    logic [31:0] image[32];
    logic [31:0] offset = key_hash(32'd0);
    logic [31:0] key = 32'd0;
    logic [31:0] need;
    int rank = 0;
    for (int i = 0; i < 32; i++) begin
      combo[i] = 32'd1 << i;
      image[i] = (key_hash(32'd1 << i) ^ offset) & mask;
    end
    for (int b = 0; b < 32; b++) begin
      int pivot = -1;
      if (!mask[b]) continue;
      for (int r = rank; r < 32; r++) begin
        if (image[r][b] && pivot < 0) pivot = r;
      end
      if (pivot < 0) continue;
      begin
        logic [31:0] swap_image = image[pivot];
        logic [31:0] swap_combo = combo[pivot];
        image[pivot] = image[rank];
        combo[pivot] = combo[rank];
        image[rank] = swap_image;
        combo[rank] = swap_combo;
      end
      for (int r = 0; r < 32; r++) begin
        if (r != rank && image[r][b]) begin
          image[r] ^= image[rank];
          combo[r] ^= combo[rank];
        end
      end
      rank++;
    end
    need = (want ^ offset) & mask;
    for (int r = 0; r < rank; r++) begin
      if ((need & image[r]) != 0) key ^= combo[r];
    end
    for (int r = rank; r < 32; r++) begin
      if (noise[r]) key ^= combo[r];
    end
    return key;
  endfunction

  // LINK HEADERS
  function automatic logic [127:0] make_header(logic [3:0] kind, logic [2:0] source,
                                               logic [2:0] dest, logic phase, logic join_bit,
                                               logic eos, logic [5:0] count,
                                               logic [15:0] credit, logic [31:0] crc);
    logic [127:0] beat = '0;
    beat[127:124] = kind;
    beat[123:121] = source;
    beat[120:118] = dest;
    beat[117] = phase;
    beat[116] = join_bit;
    beat[115] = eos;
    beat[114:109] = count;
    beat[108:93] = credit;
    beat[92:61] = crc;
    beat[15:0] = crc16_of(beat);
    return beat;
  endfunction

  function automatic logic [31:0] batch_crc(logic [63:0] tuples[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (tuples[i]) crc = crc32_add(crc, tuples[i]);
    return ~crc;
  endfunction

  // RANDOM NUMBERS
  // xorshift32 seeded as the reference model seeds it, so that a case file
  // written by the model describes exactly the stream that the bench sends.
  class Rng;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h6D2B79F5;
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // WORKLOAD
  // Build tuples over a pool of keys, then probes that cover every pool key
  // first, so that every kept build shows up in some match.
  function automatic void workload(int unsigned seed, int builds, int probes, int distinct,
                                   ref logic [63:0] build_out[$], ref logic [63:0] probe_out[$]);
    Rng rng = new(seed);
    logic [31:0] pool[$];
    for (int i = 0; i < distinct; i++) pool.push_back(rng.next());
    for (int i = 0; i < builds; i++) begin
      logic [31:0] key = pool[rng.next() % distinct];
      build_out.push_back({key, 32'(i)});
    end
    for (int i = 0; i < probes; i++) begin
      logic [31:0] key;
      if (i < distinct) key = pool[i];
      else if (rng.next() % 8 == 0) key = rng.next();
      else key = pool[rng.next() % distinct];
      probe_out.push_back({key, 32'h80000000 | 32'(i)});
    end
  endfunction

  // FABRIC BATCH
  class FabricBatch;
    logic [127:0] header;
    logic [63:0] tuples[$];
    longint ready_cycle;
    bit own;                                // holds one of the engine's transmit credits
    bit corrupt;
  endclass

  // JOIN SCOREBOARD
  // Checks the match_log of one join against the builds and probes that the
  // engine received, accepting every outcome that some order of colliding
  // builds gives. Payloads must be unique and every build key probed.
  class Scoreboard;
    logic [63:0] builds[$];
    logic [63:0] probes[$];
    logic [127:0] match_log[$];
    int kept_slots;
    int kept_stash;
    int dropped;
    int bucket_bits;
    int slice_builds[SLICES];
    int slice_probes[SLICES];
    int slice_matches[SLICES];
    int slice_stash[SLICES];

    function int feasible(int bits, logic [63:0] kept_word[int unsigned],
                          bit kept_flag[int unsigned], bit report);
      int arrivals[int unsigned];
      int in_slots[int unsigned];
      int in_stash[int unsigned];
      int problems = 0;
      foreach (builds[i]) begin
        int unsigned bucket = (slice_of(builds[i][63:32]) << 16) | bucket_of(builds[i][63:32], bits);
        arrivals[bucket] = arrivals.exists(bucket) ? arrivals[bucket] + 1 : 1;
      end
      foreach (kept_flag[payload]) begin
        logic [31:0] key = kept_word[payload][63:32];
        int unsigned bucket = (slice_of(key) << 16) | bucket_of(key, bits);
        int unsigned entry = (slice_of(key) << 16) | stash_of(key);
        if (kept_flag[payload]) begin
          in_stash[entry] = in_stash.exists(entry) ? in_stash[entry] + 1 : 1;
          if (arrivals[bucket] <= 2) begin
            problems++;
            if (report) fail($sformatf("build %h went to the stash beside a free slot", kept_word[payload]));
          end
        end else begin
          in_slots[bucket] = in_slots.exists(bucket) ? in_slots[bucket] + 1 : 1;
        end
      end
      foreach (arrivals[bucket]) begin
        int held = in_slots.exists(bucket) ? in_slots[bucket] : 0;
        int want = arrivals[bucket] < 2 ? arrivals[bucket] : 2;
        if (held != want) begin
          problems++;
          if (report) fail($sformatf("slice %0d bucket %0d keeps %0d of %0d builds in its slots",
                                     bucket >> 16, bucket & 16'hFFFF, held, arrivals[bucket]));
        end
      end
      foreach (in_stash[entry]) begin
        if (in_stash[entry] > 1) begin
          problems++;
          if (report) fail($sformatf("slice %0d stash entry %0d keeps %0d builds",
                                     entry >> 16, entry & 16'hFFFF, in_stash[entry]));
        end
      end
      foreach (builds[i]) begin
        int unsigned entry = (slice_of(builds[i][63:32]) << 16) | stash_of(builds[i][63:32]);
        if (!kept_flag.exists(builds[i][31:0]) && !in_stash.exists(entry)) begin
          problems++;
          if (report) fail($sformatf("build %h was dropped beside a free stash entry", builds[i]));
        end
      end
      return problems;
    endfunction

    function void check();
      logic [63:0] build_of[int unsigned];
      logic [63:0] probe_of[int unsigned];
      logic [63:0] kept_word[int unsigned];
      bit kept_flag[int unsigned];
      int kept_by_key[int unsigned];
      int probe_matches[int unsigned];
      bit pair_seen[longint unsigned];
      bit stash_seen[int unsigned];
      logic [31:0] first_slot_of_probe[int unsigned];
      logic [31:0] first_slot_of_key[int unsigned];
      bit probed_key[int unsigned];
      int problems = errors;

      kept_slots = 0;
      kept_stash = 0;
      dropped = 0;
      for (int s = 0; s < SLICES; s++) begin
        slice_builds[s] = 0;
        slice_probes[s] = 0;
        slice_matches[s] = 0;
        slice_stash[s] = 0;
      end

      // inputs
      foreach (builds[i]) begin
        if (build_of.exists(builds[i][31:0])) fail($sformatf("bench: build payload %h repeats", builds[i][31:0]));
        build_of[builds[i][31:0]] = builds[i];
        slice_builds[slice_of(builds[i][63:32])]++;
      end
      foreach (probes[i]) begin
        if (probe_of.exists(probes[i][31:0])) fail($sformatf("bench: probe payload %h repeats", probes[i][31:0]));
        probe_of[probes[i][31:0]] = probes[i];
        probed_key[probes[i][63:32]] = 1;
        slice_probes[slice_of(probes[i][63:32])]++;
      end
      foreach (builds[i]) begin
        if (!probed_key.exists(builds[i][63:32])) begin
          fail($sformatf("bench: build key %h is never probed", builds[i][63:32]));
          break;
        end
      end

      // each match on its own
      foreach (match_log[i]) begin
        logic [127:0] m = match_log[i];
        logic [31:0] key = m[95:64];
        logic [31:0] build_payload = m[63:32];
        logic [31:0] probe_payload = m[31:0];
        logic stash = m[98];
        longint unsigned pair = {build_payload, probe_payload};
        if (m[127:99] != 0) fail($sformatf("match %h has upper bits set", m));
        if (!build_of.exists(build_payload) || !probe_of.exists(probe_payload)) begin
          fail($sformatf("match %h names a build or probe that the engine never received", m));
          continue;
        end
        if (build_of[build_payload][63:32] != key || probe_of[probe_payload][63:32] != key) begin
          fail($sformatf("match %h joins keys %h and %h", m, build_of[build_payload][63:32],
                         probe_of[probe_payload][63:32]));
          continue;
        end
        if (int'(m[97:96]) != slice_of(key)) fail($sformatf("match %h names slice %0d, key hashes to %0d",
                                                            m, m[97:96], slice_of(key)));
        slice_matches[m[97:96]]++;
        if (pair_seen.exists(pair)) fail($sformatf("match %h repeats", m));
        pair_seen[pair] = 1;
        if (kept_flag.exists(build_payload) && kept_flag[build_payload] != stash) begin
          fail($sformatf("build %h is reported both in a slot and in the stash", build_of[build_payload]));
        end
        kept_flag[build_payload] = stash;
        kept_word[build_payload] = build_of[build_payload];
        probe_matches[probe_payload] = probe_matches.exists(probe_payload) ? probe_matches[probe_payload] + 1 : 1;
        if (stash) begin
          stash_seen[probe_payload] = 1;
        end else begin
          if (stash_seen.exists(probe_payload)) fail($sformatf("slot match %h leaves after the stash match of its probe", m));
          if (!first_slot_of_probe.exists(probe_payload)) first_slot_of_probe[probe_payload] = build_payload;
        end
      end

      // every probe meets every kept build of its key once
      foreach (kept_flag[payload]) begin
        logic [31:0] key = kept_word[payload][63:32];
        kept_by_key[key] = kept_by_key.exists(key) ? kept_by_key[key] + 1 : 1;
        if (kept_flag[payload]) begin
          kept_stash++;
          slice_stash[slice_of(key)]++;
        end else begin
          kept_slots++;
        end
      end
      dropped = builds.size() - kept_slots - kept_stash;
      foreach (probes[i]) begin
        logic [31:0] key = probes[i][63:32];
        int want = kept_by_key.exists(key) ? kept_by_key[key] : 0;
        int seen = probe_matches.exists(probes[i][31:0]) ? probe_matches[probes[i][31:0]] : 0;
        if (seen != want) fail($sformatf("probe %h gave %0d match_log, its key has %0d kept builds",
                                         probes[i], seen, want));
      end

      // slot order is the same for every probe of a key
      foreach (first_slot_of_probe[payload]) begin
        logic [31:0] key = probe_of[payload][63:32];
        if (!first_slot_of_key.exists(key)) first_slot_of_key[key] = first_slot_of_probe[payload];
        else if (first_slot_of_key[key] != first_slot_of_probe[payload]) begin
          fail($sformatf("probes of key %h see its slots in different orders", key));
        end
      end

      // placement that some build order gives, for 512 or 256 buckets
      bucket_bits = 9;
      if (feasible(9, kept_word, kept_flag, 0) != 0) begin
        bucket_bits = 8;
        if (feasible(8, kept_word, kept_flag, 0) != 0) begin
          bucket_bits = 9;
          void'(feasible(9, kept_word, kept_flag, 1));
        end
      end
      $display("[%0t] join checked: %0d builds, %0d probes, %0d matches, %0d kept in slots, %0d in the stash, %0d dropped, %0d bucket bits, %0d errors",
               $time, builds.size(), probes.size(), match_log.size(), kept_slots, kept_stash, dropped,
               bucket_bits, errors - problems);
    endfunction
  endclass

endpackage
