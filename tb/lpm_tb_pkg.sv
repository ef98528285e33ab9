`timescale 1ns/1ps

package lpm_tb_pkg;

  // REGISTERS
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CMD       = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_PREFIX    = 12'h010;
  localparam logic [11:0] ADDR_ROUTE     = 12'h014;
  localparam logic [11:0] ADDR_LOCATION  = 12'h018;
  localparam logic [11:0] ADDR_DATA_LO   = 12'h01C;
  localparam logic [11:0] ADDR_DATA_HI   = 12'h020;
  localparam logic [11:0] ADDR_RDATA_LO  = 12'h024;
  localparam logic [11:0] ADDR_RDATA_HI  = 12'h028;
  localparam logic [11:0] ADDR_POWER     = 12'h02C;
  localparam logic [11:0] ADDR_RDATA_EXT = 12'h030;
  localparam logic [31:0] ID_VALUE       = 32'h4C50_4D38;

  // COMMANDS
  localparam int OP_NOP          = 0;
  localparam int OP_INSERT       = 1;
  localparam int OP_DELETE       = 2;
  localparam int OP_ENTRY_READ   = 3;
  localparam int OP_ENTRY_WRITE  = 4;
  localparam int OP_FLIP         = 5;
  localparam int OP_VICTIM_READ  = 6;
  localparam int OP_VICTIM_WRITE = 7;
  localparam int OP_MAP_EIGHT    = 8;
  localparam int OP_MAP_FOUR     = 9;
  localparam int OP_POWER_DOWN   = 10;
  localparam int OP_POWER_UP     = 11;
  localparam int OP_COUNTERS     = 12;

  // RESULTS
  localparam int R_OK            = 0;
  localparam int R_INSERTED      = 1;
  localparam int R_REPLACED      = 2;
  localparam int R_SPILLED       = 3;
  localparam int R_DELETED       = 4;
  localparam int R_MOVED         = 5;
  localparam int R_NOT_FOUND     = 6;
  localparam int R_FULL          = 7;
  localparam int R_UNCORRECTABLE = 8;
  localparam int R_BANK_OFF      = 9;
  localparam int R_REFUSED       = 10;
  localparam int R_RESET         = 11;
  localparam int R_BAD_COMMAND   = 12;

  function automatic string result_name(int code);
    case (code)
      R_OK:            return "OK";
      R_INSERTED:      return "INSERTED";
      R_REPLACED:      return "REPLACED";
      R_SPILLED:       return "SPILLED";
      R_DELETED:       return "DELETED";
      R_MOVED:         return "MOVED";
      R_NOT_FOUND:     return "NOT_FOUND";
      R_FULL:          return "FULL";
      R_UNCORRECTABLE: return "UNCORRECTABLE";
      R_BANK_OFF:      return "BANK_OFF";
      R_REFUSED:       return "REFUSED";
      R_RESET:         return "RESET";
      R_BAD_COMMAND:   return "BAD_COMMAND";
      default:         return $sformatf("code %0d", code);
    endcase
  endfunction

  // LENGTH GROUPS AND HASHES
  function automatic int group_of(int length);
    if (length <= 12)
      return 0;
    return ((length - 13) >> 2) + 1;
  endfunction

  function automatic int hashed_bits(int group);
    return 12 + (group << 2);
  endfunction

  function automatic logic [31:0] length_mask(int length);
    if (length == 0)
      return 32'h0;
    return 32'hFFFF_FFFF << (32 - length);
  endfunction

  function automatic logic [11:0] rotl12(logic [11:0] value, int amount);
    if (amount == 0)
      return value;
    return (value << amount) | (value >> (12 - amount));
  endfunction

  // nibble S-box, entry n at bits [4n+3:4n]
  localparam logic [63:0] SBOX = 64'h2174_8FE3_DA09_B65C;

  // Searches call the hash often, so its index arithmetic uses shifts and no signed products.
  function automatic logic [31:0] substitute(logic [31:0] value, int nibbles);
    logic [31:0] result;
    logic [3:0] nibble;
    result = value;
    for (int i = 0; i < nibbles; i++) begin
      nibble = value[(i << 2) +: 4];
      result[(i << 2) +: 4] = SBOX[{nibble, 2'b00} +: 4];
    end
    return result;
  endfunction

  // WIRING BETWEEN THE LAYERS
  // Bit j of nibble i moves to bit lane[j] of nibble (i + offset[j]) mod N, with tables per group and
  // round. Group g takes bits [16g+15:16g], entry j bits [4j+3:4j] within them.
  localparam logic [95:0] OFFSET_ONE = 96'h3540_2050_3330_2220_3330_0210;
  localparam logic [95:0] OFFSET_TWO = 96'h5450_4110_3330_1110_3330_0210;
  localparam logic [95:0] LANE_ONE   = 96'h2013_3210_3210_3210_1230_3210;
  localparam logic [95:0] LANE_TWO   = 96'h0123_3210_3210_3210_1230_3210;

  // Each bit lane rotates by whole nibbles and then shifts to its new lane within the nibble.
  function automatic logic [31:0] permute(logic [31:0] value, int group, int round);
    logic [31:0] field;
    logic [31:0] lane;
    logic [31:0] result;
    int width;
    int shift;
    int offset;
    int to;
    int entry;
    width = 12 + (group << 2);
    field = width >= 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 32'h1;
    result = 32'h0;
    for (int j = 0; j < 4; j++) begin
      entry = (group << 4) + (j << 2);
      offset = int'(round == 1 ? OFFSET_ONE[entry +: 4] : OFFSET_TWO[entry +: 4]);
      to = int'(round == 1 ? LANE_ONE[entry +: 4] : LANE_TWO[entry +: 4]);
      lane = value & field & (32'h1111_1111 << j);
      shift = offset << 2;
      if (shift >= width)
        shift = shift - width;
      lane = ((lane << shift) | (lane >> (width - shift))) & field;
      result = result | (to >= j ? lane << (to - j) : lane >> (j - to));
    end
    return result;
  endfunction

  // {bank[2:0], sub_bank, bucket[7:0]}
  // The H hashed bits pass three S-box layers with the wiring between them, then fold to 12.
  function automatic logic [11:0] place(int group, logic [31:0] dest, bit map_four);
    int nibbles;
    logic [31:0] mixed;
    logic [35:0] x;
    logic [11:0] h;
    nibbles = 3 + group;
    mixed = dest >> (20 - (group << 2));
    mixed = substitute(mixed, nibbles);
    mixed = permute(mixed, group, 1);
    mixed = substitute(mixed, nibbles);
    mixed = permute(mixed, group, 2);
    mixed = substitute(mixed, nibbles);
    x = {4'b0, mixed};
    h = rotl12(x[11:0], group) ^ rotl12(x[23:12], group + 5) ^ rotl12(x[35:24], group < 3 ? group + 9 : group - 3);
    if (map_four)
      h[11] = 1'b0;
    return h;
  endfunction

  function automatic int copy_count(int length);
    return 1 << (hashed_bits(group_of(length)) - length);
  endfunction

  function automatic logic [31:0] copy_prefix(logic [31:0] prefix, int length, int index);
    return prefix | (32'(index) << (32 - hashed_bits(group_of(length))));
  endfunction

  // banks that the copies of a route reach, one bit a bank
  function automatic logic [7:0] copy_banks(logic [31:0] prefix, int length, bit map_four);
    logic [7:0] banks;
    logic [11:0] target;
    banks = 8'h00;
    for (int c = 0; c < copy_count(length); c++) begin
      target = place(group_of(length), copy_prefix(prefix, length, c), map_four);
      banks[target[11:9]] = 1'b1;
    end
    return banks;
  endfunction

  // PLACEMENT SEARCH
  // Destinations for a wanted target are found by trying candidates, so the directed tests rest on the
  // forward hash alone and not on its structure.

  // the low bits of value placed on the set bits of mask, lowest first
  function automatic logic [31:0] deposit(logic [31:0] value, logic [31:0] mask);
    logic [31:0] result;
    int next;
    result = 32'h0;
    next = 0;
    for (int i = 0; i < 32; i++)
      if (mask[i]) begin
        result[i] = value[next];
        next++;
      end
    return result;
  endfunction

  // a bijection on the values below 2^width, so that counting visits every candidate once, scattered
  function automatic logic [31:0] scatter(logic [31:0] count, int width, logic [31:0] start);
    logic [31:0] mask;
    logic [31:0] value;
    int shift;
    mask = width >= 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 32'h1;
    shift = (width >> 1) + 1;
    value = (count + start) & mask;
    value = (value * 32'h9E37_79B9) & mask;
    value = value ^ (value >> shift);
    value = (value * 32'h85EB_CA6B) & mask;
    value = value ^ (value >> shift);
    return value;
  endfunction

  // A destination that keeps the bits of fixed under fixed_mask and whose target in a group, under
  // want_mask, is want. With few free hashed bits every combination is tried, so a miss means there is
  // none; with more, at most limit are tried.
  function automatic bit find_dest(int group, logic [11:0] want, logic [11:0] want_mask, logic [31:0] fixed,
                                   logic [31:0] fixed_mask, logic [31:0] seed, int limit,
                                   output logic [31:0] dest);
    logic [31:0] hashed;
    logic [31:0] free;
    logic [31:0] rest;
    int width;
    int lowest;
    bit packed_bits;
    hashed = length_mask(hashed_bits(group));
    free = hashed & ~fixed_mask;
    rest = ~hashed & ~fixed_mask & (seed * 32'hC2B2_AE35);
    width = $countones(free);
    lowest = 0;
    while (lowest < 31 && !free[lowest])
      lowest++;
    packed_bits = width == 0 || (free >> lowest) == (32'hFFFF_FFFF >> (32 - width));
    if (width < 31 && limit > (1 << width))
      limit = 1 << width;
    for (int n = 0; n < limit; n++) begin
      if (packed_bits)
        dest = (fixed & fixed_mask) | (scatter(32'(n), width, seed) << lowest) | rest;
      else
        dest = (fixed & fixed_mask) | deposit(scatter(32'(n), width, seed), free) | rest;
      if ((place(group, dest, 1'b0) & want_mask) == (want & want_mask))
        return 1;
    end
    dest = 32'h0;
    return 0;
  endfunction

  // Every destination prefix of a group tried so far, filed under its target, so that one search
  // serves all later requests. A prefix keeps its leading H bits and has the rest zero.
  class lpm_places;
    logic [31:0] found [int][$];
    longint      tried [6];
    logic [31:0] start [6];

    function new(int seed);
      for (int g = 0; g < 6; g++) begin
        tried[g] = 0;
        start[g] = 32'(seed) * 32'h2545_F491 + 32'(g) * 32'h0001_0003;
      end
    endfunction

    function int count(int group, logic [11:0] target);
      int key;
      key = (group << 12) | int'(target);
      return found.exists(key) ? found[key].size() : 0;
    endfunction

    // try the next candidates of a group; 0 once every candidate was tried
    function bit extend(int group, int candidates);
      int bits;
      logic [31:0] value;
      logic [31:0] prefix;
      logic [11:0] target;
      bits = hashed_bits(group);
      for (int i = 0; i < candidates; i++) begin
        if (tried[group] >= (64'h1 << bits))
          return 0;
        value = scatter(32'(tried[group]), bits, start[group]);
        prefix = bits >= 32 ? value : value << (32 - bits);
        target = place(group, prefix, 1'b0);
        found[(group << 12) | int'(target)].push_back(prefix);
        tried[group]++;
      end
      return 1;
    endfunction

    // the index-th prefix found whose target is the given one; 0 when the search gives up
    function bit nth(int group, logic [11:0] target, int index, output logic [31:0] prefix);
      int effort;
      effort = 0;
      prefix = 32'h0;
      while (count(group, target) <= index) begin
        if (effort >= (1 << 22) || !extend(group, 256))
          return 0;
        effort += 256;
      end
      prefix = found[(group << 12) | int'(target)][index];
      return 1;
    endfunction
  endclass

  // issue cycles of a lookup: the most probes that share one sub-bank
  function automatic int issue_cycles(logic [31:0] dest, bit map_four);
    int count [16];
    int most;
    logic [11:0] h;
    foreach (count[i])
      count[i] = 0;
    most = 0;
    for (int g = 0; g < 6; g++) begin
      h = place(g, dest, map_four);
      count[h[11:8]]++;
      if (count[h[11:8]] > most)
        most = count[h[11:8]];
    end
    return most;
  endfunction

  function automatic logic [15:0] location(logic [11:0] target, int slot);
    return {target, 1'b0, 3'(slot)};
  endfunction

  // CODE WORDS
  function automatic logic [7:0] column(int index);
    int found;
    found = 0;
    for (int v = 0; v < 256; v++) begin
      if ($countones(8'(v)) == 3) begin
        if (found == index)
          return 8'(v);
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] check_bits(logic [55:0] data);
    logic [7:0] check;
    logic [7:0] col;
    check = 8'h00;
    for (int j = 0; j < 56; j++) begin
      col = column(j);
      if (data[j])
        check = check ^ col;
    end
    return check;
  endfunction

  function automatic logic [55:0] word_data(bit valid, int length, logic [31:0] prefix, logic [15:0] next_hop,
                                            bit spill);
    return {spill, next_hop, prefix, 6'(length), valid};
  endfunction

  // syndrome that a mask of flipped code word bits leaves
  function automatic logic [7:0] flip_syndrome(logic [63:0] mask);
    return mask[63:56] ^ check_bits(mask[55:0]);
  endfunction

  // RANDOM NUMBERS
  class lpm_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction
  endclass

  // ROUTE TABLE
  typedef struct {
    bit          hit;
    logic [15:0] next_hop;
    int          length;
  } match_t;

  typedef struct {
    logic [37:0] key;
    bit          present;
    logic [15:0] next_hop;
  } override_t;

  class lpm_routes;
    logic [15:0] hops [logic [37:0]];
    logic [37:0] keys [$];

    static function logic [37:0] key_of(logic [31:0] prefix, int length);
      return {6'(length), prefix & length_mask(length)};
    endfunction

    function bit has(logic [31:0] prefix, int length);
      return hops.exists(key_of(prefix, length));
    endfunction

    function void add(logic [31:0] prefix, int length, logic [15:0] next_hop);
      logic [37:0] key;
      key = key_of(prefix, length);
      if (!hops.exists(key))
        keys.push_back(key);
      hops[key] = next_hop;
    endfunction

    function void remove(logic [31:0] prefix, int length);
      logic [37:0] key;
      key = key_of(prefix, length);
      if (!hops.exists(key))
        return;
      hops.delete(key);
      foreach (keys[i])
        if (keys[i] == key) begin
          keys.delete(i);
          break;
        end
    endfunction

    function void clear();
      hops.delete();
      keys.delete();
    endfunction

    function int size();
      return keys.size();
    endfunction

    // longest match over every stored route, with some routes forced present or absent
    function match_t longest(logic [31:0] dest, override_t forced [$]);
      match_t best;
      logic [37:0] key;
      bit present;
      logic [15:0] hop;
      best.hit = 0;
      best.next_hop = 16'h0;
      best.length = 0;
      for (int length = 32; length >= 0; length--) begin
        key = key_of(dest, length);
        present = hops.exists(key);
        if (present)
          hop = hops[key];
        foreach (forced[i])
          if (forced[i].key == key) begin
            present = forced[i].present;
            hop = forced[i].next_hop;
          end
        if (present) begin
          best.hit = 1;
          best.next_hop = hop;
          best.length = length;
          return best;
        end
      end
      return best;
    endfunction
  endclass

endpackage
