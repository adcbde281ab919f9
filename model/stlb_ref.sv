package stlb_ref_pkg;

  import stlb_pkg::*;

  localparam longint STAMP_NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam logic [23:0] IDENTITY_OFFSETS = 24'hFAC688;

  // descriptor helpers
  function automatic logic [63:0] make_desc(bit valid, logic [5:0] attr, bit dirty, bit global_page,
                                            logic [31:0] frame);
    logic [63:0] desc;
    desc = '0;
    desc[DESC_VALID] = valid;
    desc[DESC_ATTR +: ATTR_W] = attr;
    desc[DESC_DIRTY] = dirty;
    desc[DESC_GLOBAL] = global_page;
    desc[DESC_PA +: PA_W] = frame;
    return desc;
  endfunction

  function automatic bit desc_valid(logic [63:0] desc);
    return desc[DESC_VALID];
  endfunction

  function automatic logic [5:0] desc_attr(logic [63:0] desc);
    return desc[DESC_ATTR +: ATTR_W];
  endfunction

  function automatic logic [31:0] desc_frame(logic [63:0] desc);
    return desc[DESC_PA +: PA_W];
  endfunction

  // attributes, dirty and global, the fields that must agree for a neighbour to join
  function automatic logic [7:0] desc_match_bits(logic [63:0] desc);
    return desc[8:1];
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      INV_KIND_PAGE: return "page";
      INV_KIND_ASID: return "asid";
      INV_KIND_VMID: return "vmid";
      default:       return "all";
    endcase
  endfunction

  // xorshift64*, the same sequence in every simulator
  class ref_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      if (limit == 0) return 0;
      value = next64() >> 16;
      return int'(value % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] bits32();
      return next64() >> 32;
    endfunction
  endclass

  typedef struct {
    logic [63:0] desc;
    longint      start;
    longint      stop;
  } leaf_version_t;

  class leaf_slot;
    leaf_version_t versions[$];
  endclass

  class index_list;
    int items[$];
  endclass

  typedef struct {
    logic [1:0]  kind;
    logic [35:0] va;
    logic [15:0] asid;
    logic [7:0]  vmid;
    longint      transfer;
    longint      done;
  } inv_record_t;

  typedef struct {
    logic [35:0]  va;
    logic [15:0]  asid;
    logic [7:0]   vmid;
    logic [3:0]   access;
    logic [3:0]   id;
    longint       stamp;
    logic [1:0]   size;
    logic [511:0] line;
    bit           fault;
  } walk_record_t;

  // parity log as seen through ERR_COUNT and ERR_LAST
  class error_log_model;
    int unsigned count;
    bit          last_valid;
    logic [2:0]  last_bank;
    logic [1:0]  last_code;
    int          last_way;

    function new();
      clear();
    endfunction

    function void clear();
      count = 0;
      last_valid = 0;
      last_bank = 0;
      last_code = 0;
      last_way = -1;
    endfunction

    // way -1 when the bank's choice of way is not given by the specification
    function void report(int bank, logic [1:0] code, int way = -1);
      if (count < 65535) count++;
      last_valid = 1;
      last_bank = bank[2:0];
      last_code = code;
      last_way = way;
    endfunction

    function string compare(logic [31:0] count_reg, logic [31:0] last_reg);
      if (count_reg[15:0] != count[15:0])
        return $sformatf("ERR_COUNT %0d, expected %0d", count_reg[15:0], count);
      if (last_reg[31] != last_valid)
        return $sformatf("ERR_LAST valid %0b, expected %0b", last_reg[31], last_valid);
      if (!last_valid) return "";
      if (last_reg[6:4] != last_bank)
        return $sformatf("ERR_LAST bank %0d, expected %0d", last_reg[6:4], last_bank);
      if (last_reg[1:0] != last_code)
        return $sformatf("ERR_LAST code %0d, expected %0d", last_reg[1:0], last_code);
      if (last_way >= 0 && last_reg[3:2] != last_way[1:0])
        return $sformatf("ERR_LAST way %0d, expected %0d", last_reg[3:2], last_way);
      return "";
    endfunction
  endclass

  // page tables of every address space, kept as the history of each leaf slot.
  // A 2 MB region is a 2 MB leaf or a 4 KB table for its whole life, and a 1 GB
  // region a 1 GB leaf or lower tables, so that the walk of a page always ends
  // at the same level and only the leaf descriptor there changes. The one
  // exception is table_to_2m_leaf, which replaces a 4 KB table by a 2 MB leaf.
  class stlb_ref;
    longint          stamp;
    leaf_slot        slots[logic [63:0]];
    bit              table_2m[logic [63:0]];
    bit              table_1g[logic [63:0]];
    logic [23:0]     spaces[$];
    inv_record_t     invs[$];
    walk_record_t    walks[$];
    index_list       walk_index[logic [63:0]];
    ref_random       junk;

    function new(longint unsigned seed);
      stamp = 0;
      junk = new(seed ^ 64'h5a5a_0f0f_3c3c_9696);
    endfunction

    function longint tick();
      stamp++;
      return stamp;
    endfunction

    function logic [63:0] slot_key(int level, logic [7:0] vmid, logic [15:0] asid, logic [35:0] va);
      logic [35:0] index;
      logic [1:0]  level_bits;
      index = va >> (9 * level);
      level_bits = level[1:0];
      return {2'b00, level_bits, vmid, asid, index};
    endfunction

    function logic [63:0] walk_key(logic [7:0] vmid, logic [15:0] asid, logic [35:0] va);
      return {4'h0, vmid, asid, va};
    endfunction

    function void register_space(logic [7:0] vmid, logic [15:0] asid);
      foreach (spaces[i]) if (spaces[i] == {vmid, asid}) return;
      spaces.push_back({vmid, asid});
    endfunction

    function bit has_slot(int level, logic [7:0] vmid, logic [15:0] asid, logic [35:0] va);
      logic [63:0] key;
      key = slot_key(level, vmid, asid, va);
      return slots.exists(key);
    endfunction

    function logic [63:0] current_desc(int level, logic [7:0] vmid, logic [15:0] asid, logic [35:0] va);
      logic [63:0] key;
      key = slot_key(level, vmid, asid, va);
      if (!slots.exists(key)) return '0;
      if (slots[key].versions.size() == 0) return '0;
      return slots[key].versions[$].desc;
    endfunction

    // level at which a walk of va ends, 3 for a failed walk
    function int walk_level(logic [7:0] vmid, logic [15:0] asid, logic [35:0] va);
      if (has_slot(2, vmid, asid, va)) return 2;
      if (has_slot(1, vmid, asid, va)) return 1;
      if (table_2m.exists(slot_key(1, vmid, asid, va))) return 0;
      return 3;
    endfunction

    local function void set_leaf_one(int level, logic [7:0] vmid, logic [15:0] asid, logic [35:0] va,
                                     logic [63:0] desc, longint when);
      logic [63:0] key;
      logic [63:0] key_2m;
      logic [63:0] key_1g;
      leaf_version_t version;
      key = slot_key(level, vmid, asid, va);
      key_2m = slot_key(1, vmid, asid, va);
      key_1g = slot_key(2, vmid, asid, va);
      if (level == 0) begin
        if (slots.exists(key_2m) || slots.exists(key_1g))
          $fatal(1, "model: 4 KB leaf under a large leaf, va %h", va);
        table_2m[key_2m] = 1;
        table_1g[key_1g] = 1;
      end else if (level == 1) begin
        if (table_2m.exists(key_2m) || slots.exists(key_1g))
          $fatal(1, "model: 2 MB leaf over a table, va %h", va);
        table_1g[key_1g] = 1;
      end else begin
        if (table_1g.exists(key_1g))
          $fatal(1, "model: 1 GB leaf over a table, va %h", va);
      end
      if (!slots.exists(key)) slots[key] = new;
      if (slots[key].versions.size() != 0) slots[key].versions[$].stop = when;
      version.desc = desc;
      version.start = when;
      version.stop = STAMP_NEVER;
      slots[key].versions.push_back(version);
    endfunction

    // a global descriptor must read the same in every address space of its VMID,
    // because any ASID can hit the entry that another ASID's walk installed.
    function void set_leaf(int level, logic [7:0] vmid, logic [15:0] asid, logic [35:0] va, logic [63:0] desc);
      longint when;
      logic [63:0] old_desc;
      bit shared;
      register_space(vmid, asid);
      when = tick();
      old_desc = current_desc(level, vmid, asid, va);
      shared = desc[DESC_GLOBAL] || old_desc[DESC_GLOBAL];
      if (!shared) begin
        set_leaf_one(level, vmid, asid, va, desc, when);
        return;
      end
      foreach (spaces[i]) begin
        if (spaces[i][23:16] == vmid)
          set_leaf_one(level, vmid, spaces[i][15:0], va, desc, when);
      end
    endfunction

    // the 4 KB leaves of the region leave the table as the 2 MB leaf enters it
    function void table_to_2m_leaf(logic [7:0] vmid, logic [15:0] asid, logic [35:0] va, logic [63:0] desc);
      logic [35:0] base;
      base = {va[35:9], 9'h000};
      for (int j = 0; j < 512; j++) begin
        logic [63:0] key;
        key = slot_key(0, vmid, asid, base + 36'(j));
        if (slots.exists(key) && slots[key].versions.size() != 0) slots[key].versions[$].stop = stamp + 1;
      end
      table_2m.delete(slot_key(1, vmid, asid, va));
      set_leaf(1, vmid, asid, va, desc);
    endfunction

    function logic [63:0] junk_desc();
      logic [63:0] desc;
      desc = {junk.bits32(), junk.bits32()};
      desc[DESC_VALID] = 1;
      return desc;
    endfunction

    // the walker's read of the page table; a store sets the dirty bit of a writable leaf
    function walk_record_t walk(logic [35:0] va, logic [15:0] asid, logic [7:0] vmid, logic [3:0] access,
                                logic [3:0] id);
      walk_record_t record;
      logic [35:0] base;
      logic [63:0] requested;
      int level;
      int index;
      record.va = va;
      record.asid = asid;
      record.vmid = vmid;
      record.access = access;
      record.id = id;
      record.line = '0;
      level = walk_level(vmid, asid, va);
      if (level == 3) begin
        record.size = SIZE_FAULT;
        for (int j = 0; j < 8; j++) record.line[64*j +: 64] = junk_desc();
        record.fault = 1;
      end else begin
        record.size = level[1:0];
        index = (level == 0) ? int'(va[2:0]) : (level == 1) ? int'(va[11:9]) : int'(va[20:18]);
        requested = current_desc(level, vmid, asid, va);
        if (requested[DESC_VALID] && access[ACC_STORE] && requested[DESC_ATTR + 1] && !requested[DESC_DIRTY]) begin
          requested[DESC_DIRTY] = 1;
          set_leaf(level, vmid, asid, va, requested);
        end
        base = ((va >> (9 * level)) & ~36'h7) << (9 * level);
        for (int j = 0; j < 8; j++) begin
          logic [35:0] neighbour;
          neighbour = base + (36'(j) << (9 * level));
          if (has_slot(level, vmid, asid, neighbour))
            record.line[64*j +: 64] = current_desc(level, vmid, asid, neighbour);
          else if (level > 0)
            record.line[64*j +: 64] = junk_desc();
        end
        record.fault = !record.line[64*index + DESC_VALID];
      end
      record.stamp = tick();
      walks.push_back(record);
      begin
        logic [63:0] key;
        key = walk_key(vmid, asid, va);
        if (!walk_index.exists(key)) walk_index[key] = new;
        walk_index[key].items.push_back(walks.size() - 1);
      end
      return record;
    endfunction

    // walks of exactly this page accepted strictly between two stamps
    function int walks_between(logic [35:0] va, logic [15:0] asid, logic [7:0] vmid, longint from_stamp, longint until_stamp,
                               bit fault_only = 0);
      logic [63:0] key;
      int count;
      index_list list;
      key = walk_key(vmid, asid, va);
      count = 0;
      if (!walk_index.exists(key)) return 0;
      list = walk_index[key];
      foreach (list.items[i]) begin
        walk_record_t record;
        record = walks[list.items[i]];
        if (record.stamp > from_stamp && record.stamp < until_stamp && (!fault_only || record.fault)) count++;
      end
      return count;
    endfunction

    function bit last_walk(logic [35:0] va, logic [15:0] asid, logic [7:0] vmid, longint from_stamp,
                           output walk_record_t record);
      logic [63:0] key;
      key = walk_key(vmid, asid, va);
      if (!walk_index.exists(key)) return 0;
      for (int i = walk_index[key].items.size() - 1; i >= 0; i--) begin
        if (walks[walk_index[key].items[i]].stamp > from_stamp) begin
          record = walks[walk_index[key].items[i]];
          return 1;
        end
      end
      return 0;
    endfunction

    function int cluster_walks(logic [35:0] va, logic [15:0] asid, logic [7:0] vmid, longint from_stamp);
      int count;
      count = 0;
      for (int j = 0; j < 8; j++)
        count += walks_between({va[35:3], 3'(j)}, asid, vmid, from_stamp, STAMP_NEVER);
      return count;
    endfunction

    // invalidations
    function int inv_transfer(logic [1:0] kind, logic [35:0] va, logic [15:0] asid, logic [7:0] vmid);
      inv_record_t record;
      record.kind = kind;
      record.va = va;
      record.asid = asid;
      record.vmid = vmid;
      record.transfer = tick();
      record.done = STAMP_NEVER;
      invs.push_back(record);
      return invs.size() - 1;
    endfunction

    function void inv_done(int index);
      invs[index].done = tick();
    endfunction

    // rst_n empties the block at once, like an invalidation of everything
    function void reset_all();
      inv_record_t record;
      record.kind = INV_KIND_ALL;
      record.va = '0;
      record.asid = '0;
      record.vmid = '0;
      record.transfer = tick();
      record.done = tick();
      invs.push_back(record);
    endfunction

    function bit covers(inv_record_t inv, int level, logic [35:0] va, logic [7:0] vmid, logic [15:0] asid,
                        bit global_page);
      case (inv.kind)
        INV_KIND_PAGE: return inv.vmid == vmid && (inv.asid == asid || global_page) &&
                              (inv.va >> (9 * level)) == (va >> (9 * level));
        INV_KIND_ASID: return inv.vmid == vmid && inv.asid == asid && !global_page;
        INV_KIND_VMID: return inv.vmid == vmid;
        default:       return 1;
      endcase
    endfunction

    // a version can be answered at stamp t unless an invalidation that covers it
    // was done by t and was transferred after the version had left the table.
    function bit version_legal(int level, logic [35:0] va, logic [7:0] vmid, logic [15:0] asid,
                               leaf_version_t version, longint t);
      longint bound;
      if (version.start >= t) return 0;
      bound = -1;
      foreach (invs[i]) begin
        if (invs[i].done > t) continue;
        if (invs[i].transfer <= bound) continue;
        if (covers(invs[i], level, va, vmid, asid, version.desc[DESC_GLOBAL])) bound = invs[i].transfer;
      end
      return version.stop > bound;
    endfunction

    // the response of a fill, exactly, from the line the walker returned
    function string compare_fill(logic [1:0] size, logic [511:0] line, logic [35:0] va, rsp_payload_t response);
      logic [63:0] requested;
      logic [7:0]  page_valid;
      int index;
      if (size == SIZE_FAULT) begin
        if (response != '0) return $sformatf("failed walk answered %h, expected all zero", response);
        return "";
      end
      index = (size == SIZE_4K) ? int'(va[2:0]) : (size == SIZE_2M) ? int'(va[11:9]) : int'(va[20:18]);
      requested = line[64*index +: 64];
      if (!requested[DESC_VALID]) begin
        if (response != '0) return $sformatf("invalid descriptor answered %h, expected all zero", response);
        return "";
      end
      if (response.attr != desc_attr(requested))
        return $sformatf("fill attr %h, expected %h", response.attr, desc_attr(requested));
      if (size == SIZE_4K) begin
        if (response.frame != desc_frame(requested))
          return $sformatf("fill frame %h, expected %h", response.frame, desc_frame(requested));
        page_valid = '0;
        for (int j = 0; j < 8; j++) begin
          logic [63:0] desc;
          desc = line[64*j +: 64];
          if (desc[DESC_VALID] && desc[43:15] == requested[43:15] &&
              desc_match_bits(desc) == desc_match_bits(requested))
            page_valid[j] = 1;
        end
        if (response.page_valid != page_valid)
          return $sformatf("fill page_valid %h, expected %h", response.page_valid, page_valid);
        for (int j = 0; j < 8; j++) begin
          if (page_valid[j] && response.offsets[3*j +: 3] != line[64*j + 12 +: 3])
            return $sformatf("fill offset %0d is %0d, expected %0d", j, response.offsets[3*j +: 3],
                             line[64*j + 12 +: 3]);
        end
      end else begin
        logic [31:0] frame;
        frame = desc_frame(requested);
        if (size == SIZE_2M) frame[8:0] = va[8:0];
        else frame[17:0] = va[17:0];
        if (response.frame != frame)
          return $sformatf("large fill frame %h, expected %h", response.frame, frame);
        if (response.page_valid != 8'hFF || response.offsets != IDENTITY_OFFSETS)
          return $sformatf("large fill page_valid %h offsets %h, expected ff and %h", response.page_valid,
                           response.offsets, IDENTITY_OFFSETS);
      end
      return "";
    endfunction

    // legality of any response. req_stamp is the stamp of the request's transfer
    // and t the stamp at which the response is seen.
    function string check_response(logic [35:0] va, logic [15:0] asid, logic [7:0] vmid, logic [3:0] access,
                                   longint req_stamp, rsp_payload_t response, longint t);
      int page;
      int level;
      logic [63:0] key;
      leaf_slot slot;
      string reason;
      page = int'(va[2:0]);
      if (!response.page_valid[page]) begin
        if (response != '0)
          return $sformatf("fault response not all zero: %h", response);
        if (walks_between(va, asid, vmid, req_stamp, t, 1) == 0)
          return "fault response without a faulting walk of the page after the request";
        return "";
      end
      level = walk_level(vmid, asid, va);
      if (level == 3) return $sformatf("translation %h for a page that has no page table", response);
      key = slot_key(level, vmid, asid, va);
      if (!slots.exists(key)) return $sformatf("translation %h for a page never mapped", response);
      slot = slots[key];

      if (level > 0) begin
        logic [31:0] frame;
        if (response.page_valid != 8'hFF || response.offsets != IDENTITY_OFFSETS)
          return $sformatf("large page answered with page_valid %h offsets %h", response.page_valid,
                           response.offsets);
        foreach (slot.versions[i]) begin
          leaf_version_t version;
          version = slot.versions[i];
          if (!version.desc[DESC_VALID]) continue;
          frame = desc_frame(version.desc);
          if (level == 1) frame[8:0] = va[8:0];
          else frame[17:0] = va[17:0];
          if (frame != response.frame || desc_attr(version.desc) != response.attr) continue;
          if (!version_legal(level, va, vmid, asid, version, t)) continue;
          if (access[ACC_STORE] && !version.desc[DESC_DIRTY] && walks_between(va, asid, vmid, req_stamp, t) == 0)
            continue;
          return "";
        end
        return $sformatf("large page response %h matches no legal translation", response);
      end

      reason = "no legal version of the page gives this frame and attr";
      foreach (slot.versions[i]) begin
        leaf_version_t version;
        bit neighbours_ok;
        version = slot.versions[i];
        if (!version.desc[DESC_VALID]) continue;
        if (desc_frame(version.desc) != response.frame || desc_attr(version.desc) != response.attr) continue;
        if (response.offsets[3*page +: 3] != response.frame[2:0]) continue;
        if (!version_legal(0, va, vmid, asid, version, t)) continue;
        if (access[ACC_STORE] && !version.desc[DESC_DIRTY] && walks_between(va, asid, vmid, req_stamp, t) == 0)
          continue;
        neighbours_ok = 1;
        for (int j = 0; j < 8 && neighbours_ok; j++) begin
          logic [35:0] neighbour;
          logic [63:0] neighbour_key;
          bit found;
          if (j == page || !response.page_valid[j]) continue;
          neighbour = {va[35:3], 3'(j)};
          neighbour_key = slot_key(0, vmid, asid, neighbour);
          found = 0;
          if (slots.exists(neighbour_key)) begin
            leaf_slot neighbour_slot;
            neighbour_slot = slots[neighbour_key];
            foreach (neighbour_slot.versions[k]) begin
              leaf_version_t other;
              other = neighbour_slot.versions[k];
              if (!other.desc[DESC_VALID]) continue;
              if (other.desc[43:15] != response.frame[31:3]) continue;
              if (other.desc[14:12] != response.offsets[3*j +: 3]) continue;
              if (desc_match_bits(other.desc) != desc_match_bits(version.desc)) continue;
              if (!version_legal(0, neighbour, vmid, asid, other, t)) continue;
              found = 1;
              break;
            end
          end
          if (!found) begin
            neighbours_ok = 0;
            reason = $sformatf("page %0d is valid in page_valid but no legal version of it matches", j);
          end
        end
        if (neighbours_ok) return "";
      end
      return $sformatf("response %h is not legal: %s", response, reason);
    endfunction
  endclass

endpackage
