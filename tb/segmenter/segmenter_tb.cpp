// Segmenter unit testbench
#include "Vsegmenter.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

const int PORTS = 6;
const int ROWS = 512;
#ifndef TB_CLASSES
#define TB_CLASSES 3
#endif
const int CLASSES = TB_CLASSES;
const int DROP_CARD = 62;
const int LOOKUP_LATENCY = 3;

// Specified bounds, in core cycles
const long SWEEP_CYCLES = 1025;
const long MULTICAST_LAP_IDLE = 1024;
const long MULTICAST_LAP_LOADED = 1593;
const long UNICAST_LAP_IDLE = 64 * CLASSES;

// Registers of block 0x3000
const int STATUS = 0x000;
const int FLUSH_AGE = 0x001;
const int FLUSH_LEVEL = 0x002;
const int FLUSH_GAP = 0x003;
const int ECC_INJECT = 0x004;
const int ECC_SINGLE = 0x008;
const int ECC_DOUBLE = 0x009;
const int DROP_LOOKUP = 0x00a;
const int DROP_ADMIT = 0x00b;
const int FLUSH_CELLS = 0x00c;
const int READ_WAIT = 0x010;
const int WRITE_STALL = 0x012;
const int WRITES_BUFFERED = 0x013;

// Bit access for narrow and wide Verilator ports
template <typename T> void put_bits(T &value, int lsb, int width, uint64_t field) {
  uint64_t mask = (width == 64) ? ~0ull : ((1ull << width) - 1);
  value = (value & ~(T)(mask << lsb)) | (T)((field & mask) << lsb);
}
template <size_t N> void put_bits(VlWide<N> &value, int lsb, int width, uint64_t field) {
  for (int bit = 0; bit < width; bit++) {
    int index = lsb + bit;
    uint32_t mask = 1u << (index % 32);
    if ((field >> bit) & 1)
      value[index / 32] |= mask;
    else
      value[index / 32] &= ~mask;
  }
}
template <typename T> uint64_t get_bits(const T &value, int lsb, int width) {
  uint64_t mask = (width == 64) ? ~0ull : ((1ull << width) - 1);
  return ((uint64_t)value >> lsb) & mask;
}
template <size_t N> uint64_t get_bits(const VlWide<N> &value, int lsb, int width) {
  uint64_t field = 0;
  for (int bit = 0; bit < width; bit++) {
    int index = lsb + bit;
    field |= (uint64_t)((value[index / 32] >> (index % 32)) & 1) << bit;
  }
  return field;
}

uint8_t crc8(const uint8_t *data, int length) {
  uint8_t crc = 0;
  for (int index = 0; index < length; index++) {
    crc ^= data[index];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 0x80) ? (uint8_t)((crc << 1) ^ 0x07) : (uint8_t)(crc << 1);
  }
  return crc;
}

struct Frame {
  int port = 0;
  int sequence = 0;
  int pcp = 0;
  bool multicast = false;
  bool lookup_drop = false;
  int destination = 0;
  std::vector<uint8_t> bytes;
  int start_row = 0;
  bool read = false;
};

struct Cell {
  uint8_t bytes[72];
  long cycle;
};

struct QueueKey {
  bool multicast;
  int queue;
  int cls;
  bool operator<(const QueueKey &other) const {
    if (multicast != other.multicast) return multicast < other.multicast;
    if (queue != other.queue) return queue < other.queue;
    return cls < other.cls;
  }
};

class Bench {
 public:
  explicit Bench(VerilatedContext *context) : top(new Vsegmenter(context)), random(12345) {}

  std::unique_ptr<Vsegmenter> top;
  std::mt19937 random;
  long cycle = 0;
  int passed = 0;
  int failed = 0;

  // Port buffers
  std::deque<Frame> pending[PORTS];
  std::deque<Frame> committed[PORTS];
  uint8_t buffer[PORTS][ROWS][32];
  int write_row[PORTS] = {0};
  int used_rows[PORTS] = {0};
  int port_sequence[PORTS] = {0};
  bool read_stage_valid[PORTS] = {false};
  uint8_t read_stage[PORTS][32];
  uint8_t read_output[PORTS][32];

  // Lookup, admission and group tables
  struct LookupRequest {
    bool valid = false;
    uint64_t dmac = 0;
    int pcp = 0;
  };
  int group_class[1024];
  std::array<LookupRequest, LOOKUP_LATENCY> lookup_pipe{};
  bool admit_pending = false;
  int admit_reply = 0;
  long last_admit_cycle = -1;
  long shortest_admit_gap = 1000000;
  long admit_requests = 0;
  int wait_percent = 8;
  int unicast_cap = 0;
  int card_drain_percent = 100;
  std::deque<QueueKey> card_queue;
  std::map<QueueKey, long> reserved;
  long large_first_ask = -1;
  long large_longest_wait = 0;
  int large_granted = 0;
  int admission_drops = 0;
  int lookup_drops = 0;

  // Cells
  int ready_percent = 100;
  std::vector<Cell> cells;
  int multicast_dequeued[3] = {0, 0, 0};
  std::vector<Frame> delivered;
  std::vector<Frame> dropped;

  // Group write handshake
  bool group_request = false;
  int group_number = 0;
  bool group_answered = false;
  bool group_busy = false;
  long group_request_cycle = 0;
  long group_ack_delay = 0;
  bool group_ack_overlap = false;
  bool group_request_overlap = false;
  uint64_t watched_dmac = 0;
  long watched_lookup_cycle = -1;
  int lookups_in_hold = 0;

  void check(bool condition, const char *name, const std::string &detail = "") {
    if (condition) {
      passed++;
      printf("  pass: %s\n", name);
    } else {
      failed++;
      printf("  FAIL: %s %s\n", name, detail.c_str());
    }
    fflush(stdout);
  }

  // Model the scheduler's set-aside: the first port that waits for a card with more than
  // 3 cells owns it, the first that waits with 3 cells follows, and the two take alternate
  // cells that the card frees, each up to its need
  struct Aside {
    bool valid = false;
    int card = 0;
    int need = 0;
    int cells = 0;
    bool phase = false;
    bool follower = false;
  };
  Aside aside[PORTS];

  int aside_of_others(int port, int card) const {
    int cells = 0;
    for (int other = 0; other < PORTS; other++)
      if (other != port && aside[other].valid && aside[other].card == card) cells += aside[other].cells;
    return cells;
  }

  void open_aside(int port, int card, int cells) {
    if (aside[port].valid && aside[port].card == card) return;
    bool owner_taken = false, follower_taken = false, partner_phase = true;
    for (int other = 0; other < PORTS; other++)
      if (aside[other].valid && aside[other].card == card) {
        (aside[other].follower ? follower_taken : owner_taken) = true;
        partner_phase = aside[other].phase;
      }
    if (cells > unicast_cap) return;
    if (!owner_taken && cells > 3)
      aside[port] = Aside{true, card, cells, 0, !partner_phase, false};
    else if (!follower_taken && cells <= 3)
      aside[port] = Aside{true, card, cells, 0, !partner_phase, true};
  }

  void freed(int card) {
    for (Aside &entry : aside)
      if (entry.valid && entry.card == card) {
        if (!entry.phase && entry.cells < entry.need) entry.cells++;
        entry.phase = !entry.phase;
      }
  }

  // Cells reserved and not yet sent for one card, over its classes
  long card_usage(int card) {
    long usage = 0;
    for (int cls = 0; cls < CLASSES; cls++) usage += reserved[QueueKey{false, card, cls}];
    return usage;
  }

  static uint64_t unicast_address(int card) { return 0x020000000000ull | (uint64_t)card; }
  static uint64_t group_address(int group) { return 0x01005e000000ull | (uint64_t)group; }
  static uint64_t drop_address() { return 0xfffffffffffeull; }

  int unicast_class(int pcp) const {
    if (CLASSES == 2) return pcp >= 4 ? 0 : 1;
    return pcp >= 6 ? 0 : pcp >= 4 ? 1 : 2;
  }

  // Give a priority that maps to a class
  int priority_of(int cls) const {
    if (CLASSES == 2) return cls == 0 ? 5 : 0;
    return cls == 0 ? 7 : cls == 1 ? 5 : 0;
  }

  // Queue a frame at a port
  void send(int port, uint64_t dmac, int length, int pcp) {
    Frame frame;
    frame.port = port;
    frame.pcp = pcp;
    frame.bytes.resize(length);
    for (int index = 0; index < 6; index++)
      frame.bytes[index] = (uint8_t)(dmac >> (40 - 8 * index));
    for (int index = 6; index < length; index++)
      frame.bytes[index] = (uint8_t)random();
    if (dmac == drop_address()) {
      frame.lookup_drop = true;
    } else if ((dmac >> 40) & 1) {
      frame.multicast = true;
      frame.destination = (int)(dmac & 0x3ff);
    } else {
      frame.destination = (int)(dmac & 0x3f);
    }
    pending[port].push_back(frame);
  }

  uint64_t frame_dmac(const Frame &frame) const {
    uint64_t dmac = 0;
    for (int index = 0; index < 6; index++) dmac = (dmac << 8) | frame.bytes[index];
    return dmac;
  }

  // Commit queued frames while the port buffer has room
  void commit_frames() {
    for (int port = 0; port < PORTS; port++) {
      while (!pending[port].empty()) {
        Frame &frame = pending[port].front();
        int rows = ((int)frame.bytes.size() + 31) / 32;
        if (used_rows[port] + rows > ROWS) break;
        frame.start_row = write_row[port];
        frame.sequence = port_sequence[port];
        port_sequence[port] = (port_sequence[port] + 1) % 4096;
        for (int row = 0; row < rows; row++) {
          uint8_t *line = buffer[port][(frame.start_row + row) % ROWS];
          for (int index = 0; index < 32; index++) {
            int offset = row * 32 + index;
            line[index] = offset < (int)frame.bytes.size() ? frame.bytes[offset] : 0xa5;
          }
        }
        write_row[port] = (write_row[port] + rows) % ROWS;
        used_rows[port] += rows;
        committed[port].push_back(frame);
        pending[port].pop_front();
      }
    }
  }

  void drive_inputs() {
    Vsegmenter &dut = *top;
    commit_frames();

    // Heads and packet buffer reads
    dut.head_valid = 0;
    for (int port = 0; port < PORTS; port++) {
      if (!committed[port].empty()) {
        const Frame &frame = committed[port].front();
        dut.head_valid |= 1 << port;
        put_bits(dut.head_row, 9 * port, 9, frame.start_row);
        put_bits(dut.head_length, 11 * port, 11, frame.bytes.size());
        put_bits(dut.head_sequence, 12 * port, 12, frame.sequence);
        put_bits(dut.head_dmac, 48 * port, 48, frame_dmac(frame));
        put_bits(dut.head_pcp, 3 * port, 3, frame.pcp);
      }
      for (int index = 0; index < 32; index++)
        put_bits(dut.read_data, 256 * port + 255 - 8 * index - 7, 8, read_output[port][index]);
    }

    // Answer each lookup its latency after the request
    const LookupRequest &answer = lookup_pipe[LOOKUP_LATENCY - 1];
    dut.lookup_done = answer.valid;
    dut.lookup_hit = 0;
    dut.lookup_drop = 0;
    dut.lookup_multicast = 0;
    dut.lookup_destination = 0;
    dut.lookup_class = 0;
    if (answer.valid) {
      uint64_t dmac = answer.dmac;
      if (dmac == drop_address()) {
        dut.lookup_drop = 1;
      } else if ((dmac >> 40) & 1) {
        int group = (int)(dmac & 0x3ff);
        dut.lookup_hit = 1;
        dut.lookup_multicast = 1;
        dut.lookup_destination = group;
        dut.lookup_class = group_class[group];
      } else {
        dut.lookup_hit = 1;
        dut.lookup_destination = (int)(dmac & 0x3f);
        dut.lookup_class = unicast_class(answer.pcp);
      }
    }

    dut.admit_answer = admit_pending ? admit_reply : 0;
    dut.cell_ready = (int)(random() % 100) < ready_percent;
    dut.buffer_level = 0;
    uint32_t dequeued = 0;
    for (int cls = 0; cls < 3; cls++) dequeued |= (uint32_t)(multicast_dequeued[cls] & 0x3ff) << (10 * cls);
    dut.mcast_dequeued = dequeued;
    dut.group_write_request = group_request;
    dut.group_write_group = group_number;
  }

  void sample_and_clock() {
    Vsegmenter &dut = *top;
    dut.eval();

    // Sample what the DUT drives during this cycle
    uint8_t head_pop = dut.head_pop;
    uint8_t read_enable = dut.read_enable;
    uint64_t read_row = dut.read_row;
    bool lookup_request = dut.lookup_request;
    uint64_t lookup_dmac = dut.lookup_dmac;
    int lookup_pcp = dut.lookup_pcp;
    bool admit_request = dut.admit_request;
    bool admit_multicast = dut.admit_multicast;
    int admit_card = dut.admit_card;
    int admit_class = dut.admit_class;
    int admit_cells = dut.admit_cells;
    int admit_port = dut.admit_port;
    bool release_valid = dut.release_valid;
    QueueKey release_key{(bool)dut.release_multicast, dut.release_multicast ? 0 : (int)dut.release_card,
                         (int)dut.release_class};
    int release_cells = dut.release_cells;
    bool cell_taken = dut.cell_valid && dut.cell_ready;
    Cell cell;
    if (cell_taken) {
      for (int index = 0; index < 72; index++)
        cell.bytes[index] = (uint8_t)get_bits(dut.cell_data, 575 - 8 * index - 7, 8);
      cell.cycle = cycle;
    }
    bool group_ack = dut.group_write_ack;
    bool group_busy_now = dut.group_write_busy;

    // Note lookups still owed an answer when the request rises and at the acknowledge
    bool owed = false;
    for (int stage = 0; stage < LOOKUP_LATENCY - 1; stage++) owed = owed || lookup_pipe[stage].valid;
    if (group_request && cycle == group_request_cycle) group_request_overlap = owed || lookup_request;
    if (group_ack) {
      group_ack_delay = cycle - group_request_cycle;
      group_ack_overlap = owed || lookup_request;
    }
    if (lookup_request && lookup_dmac == watched_dmac && watched_lookup_cycle < 0) watched_lookup_cycle = cycle;
    if (lookup_request && group_request && !group_answered && cycle > group_request_cycle) lookups_in_hold++;

    dut.clk = 1;
    dut.eval();
    dut.clk = 0;
    dut.eval();
    cycle++;

    // Packet buffer reads land two cycles later
    for (int port = 0; port < PORTS; port++) {
      if (read_stage_valid[port]) memcpy(read_output[port], read_stage[port], 32);
      read_stage_valid[port] = false;
      if ((read_enable >> port) & 1) {
        int row = (int)get_bits(read_row, 9 * port, 9);
        memcpy(read_stage[port], buffer[port][row], 32);
        read_stage_valid[port] = true;
        if (!committed[port].empty()) committed[port].front().read = true;
      }
      if ((head_pop >> port) & 1) {
        if (committed[port].empty()) {
          check(false, "pop of an empty port");
          continue;
        }
        Frame frame = committed[port].front();
        committed[port].pop_front();
        used_rows[port] -= ((int)frame.bytes.size() + 31) / 32;
        if (frame.read)
          delivered.push_back(frame);
        else
          dropped.push_back(frame);
      }
    }

    for (int stage = LOOKUP_LATENCY - 1; stage > 0; stage--) lookup_pipe[stage] = lookup_pipe[stage - 1];
    lookup_pipe[0] = LookupRequest{lookup_request, lookup_dmac, lookup_pcp};
    if (lookup_request && lookup_dmac == drop_address()) lookup_drops++;

    // Answer admission the next cycle
    admit_pending = admit_request;
    if (admit_request) {
      admit_requests++;
      if (last_admit_cycle >= 0) shortest_admit_gap = std::min(shortest_admit_gap, cycle - last_admit_cycle);
      last_admit_cycle = cycle;
      QueueKey key{admit_multicast, admit_multicast ? 0 : admit_card, admit_class};
      if (!admit_multicast && admit_card == DROP_CARD) {
        admit_reply = 3;
        admission_drops++;
      } else if (unicast_cap && !admit_multicast &&
                 card_usage(admit_card) + admit_cells > unicast_cap - aside_of_others(admit_port, admit_card)) {
        admit_reply = 2;
        open_aside(admit_port, admit_card, admit_cells);
      } else if ((int)(random() % 100) < wait_percent) {
        admit_reply = 2;
      } else {
        admit_reply = 1;
        reserved[key] += admit_cells;
      }

      if (admit_reply != 2) aside[admit_port].valid = false;

      // Time the admission of the largest packets from their first request
      if (unicast_cap && admit_cells == 33) {
        if (large_first_ask < 0) large_first_ask = cycle;
        if (admit_reply == 1) {
          large_longest_wait = std::max(large_longest_wait, cycle - large_first_ask);
          large_first_ask = -1;
          large_granted++;
        }
      }
    }
    if (release_valid) reserved[release_key] -= release_cells;

    if (cell_taken) {
      cells.push_back(cell);
      int type = cell.bytes[0] >> 6;
      int cls = (cell.bytes[0] >> 4) & 3;
      bool pad = (cell.bytes[4] >> 2) & 1;
      if (type == 1 && cls < 3) multicast_dequeued[cls]++;
      if (!pad) {
        int queue = ((cell.bytes[0] & 0xf) << 6) | (cell.bytes[1] >> 2);
        QueueKey key{type == 1, type == 1 ? 0 : (queue & 0x3f), cls};
        if (unicast_cap)
          card_queue.push_back(key);
        else
          reserved[key] -= 1;
      }
    }

    // Free the cap as the cells leave the card's queue
    if (!card_queue.empty() && (int)(random() % 100) < card_drain_percent) {
      freed(card_queue.front().queue);
      reserved[card_queue.front()] -= 1;
      card_queue.pop_front();
    }

    if (group_ack) {
      group_answered = true;
      group_busy = group_busy_now;
      group_request = false;
    }
  }

  void step() {
    drive_inputs();
    sample_and_clock();
  }

  void run(int count) {
    for (int index = 0; index < count; index++) step();
  }

  // Register access with traffic still running
  uint32_t access(bool write, int address, uint32_t data, bool *error = nullptr) {
    Vsegmenter &dut = *top;
    dut.reg_select = 1;
    dut.reg_write = write;
    dut.reg_addr = address;
    dut.reg_wdata = data;
    for (int limit = 0; limit < 20; limit++) {
      drive_inputs();
      dut.eval();
      bool ack = dut.reg_ack;
      uint32_t rdata = dut.reg_rdata;
      bool reg_error = dut.reg_error;
      sample_and_clock();
      if (ack) {
        dut.reg_select = 0;
        if (error) *error = reg_error;
        return rdata;
      }
    }
    dut.reg_select = 0;
    check(false, "register access answered", "no reg_ack");
    return 0;
  }
  uint32_t read_register(int address) { return access(false, address, 0); }
  void write_register(int address, uint32_t data) { access(true, address, data); }

  bool idle() const {
    for (int port = 0; port < PORTS; port++)
      if (!pending[port].empty() || !committed[port].empty()) return false;
    return true;
  }

  // Run until every port is empty and no cell has come out for a while
  bool drain(long limit) {
    long quiet = 0;
    size_t seen = cells.size();
    for (long index = 0; index < limit; index++) {
      step();
      if (cells.size() != seen) {
        seen = cells.size();
        quiet = 0;
      } else if (idle()) {
        quiet++;
      }
      if (quiet > 3000) return true;
    }
    return false;
  }

  void raise_group_write(int group) {
    group_number = group;
    group_request = true;
    group_answered = false;
    group_request_cycle = cycle;
  }

  int group_write(int group) {
    raise_group_write(group);
    return finish_group_write();
  }

  int finish_group_write() {
    for (int limit = 0; limit < 200 && !group_answered; limit++) step();
    step();
    if (!group_answered) return -1;
    return group_busy ? 1 : 0;
  }

  void reset() {
    Vsegmenter &dut = *top;
    dut.clk = 0;
    dut.reset_n = 0;
    dut.test_enable = 0;
    dut.reg_select = 0;
    for (int index = 0; index < 1024; index++) group_class[index] = index % CLASSES;
    memset(read_output, 0, sizeof(read_output));
    memset(buffer, 0, sizeof(buffer));
    dut.eval();
    for (int index = 0; index < 4; index++) {
      dut.clk = 1;
      dut.eval();
      dut.clk = 0;
      dut.eval();
    }
    dut.reset_n = 1;
    dut.eval();
  }

  // Cycle of the first pad cell of a queue from cell index first on, or -1
  long flush_cycle(size_t first, bool multicast, int queue, int cls) const {
    for (size_t index = first; index < cells.size(); index++) {
      const uint8_t *header = cells[index].bytes;
      int type = header[0] >> 6;
      int cell_queue = ((header[0] & 0xf) << 6) | (header[1] >> 2);
      bool pad = (header[4] >> 2) & 1;
      if (pad && type == (multicast ? 1 : 0) && cell_queue == queue && (multicast || ((header[0] >> 4) & 3) == cls))
        return cells[index].cycle;
    }
    return -1;
  }

  // Leave a residue in three entries of a table with the scanner stopped,
  // start it and time the flushes. The entries lie 1/8, 3/8 and 1/2 of the
  // table apart in scan order, so the two gaps between the three flushes
  // differ in length whichever entry the scanner meets first, and their
  // difference leaves out the cycles that each flush holds the scanner.
  // Six ports of 64-byte multicast frames at line rate (one frame a port
  // every 33.6 cycles) run meanwhile when loaded is set. They go to eight
  // groups in turn, so that few of them find their entry still in the
  // packer, and each group gets a frame every 1.8 us, so none turns stale.
  double scanner_lap(bool multicast, bool loaded) {
    int entries = multicast ? 1024 : 64 * CLASSES;
    int index[3];
    write_register(FLUSH_AGE, 0);
    for (int entry = 0; entry < 3; entry++) {
      index[entry] = (100 + (entry == 1 ? entries / 8 : entry == 2 ? entries / 2 : 0)) % entries;
      if (multicast)
        send(entry, group_address(index[entry]), 100, 0);
      else
        send(entry, unicast_address(index[entry] % 64), 100, priority_of(index[entry] / 64));
    }
    drain(100000);
    size_t mark = cells.size();
    double next_frame = (double)cycle;
    int loaded_frames = 0;
    write_register(FLUSH_AGE, 2);
    long flushed[3] = {-1, -1, -1};
    for (long limit = 0; limit < 40000 && (flushed[0] < 0 || flushed[1] < 0 || flushed[2] < 0); limit++) {
      if (loaded && cycle >= next_frame) {
        for (int port = 0; port < PORTS; port++)
          send(port, group_address(300 + 16 * (loaded_frames++ % 8)), 64, 0);
        next_frame += 33.6;
      }
      step();
      for (int entry = 0; entry < 3; entry++)
        if (flushed[entry] < 0)
          flushed[entry] = flush_cycle(mark, multicast, multicast ? index[entry] : index[entry] % 64,
                                       multicast ? 0 : index[entry] / 64);
    }
    drain(100000);
    if (flushed[0] < 0 || flushed[1] < 0 || flushed[2] < 0) return -1;

    // Order the flushes and take the entries' distances in scan order
    int order[3] = {0, 1, 2};
    std::sort(order, order + 3, [&](int left, int right) { return flushed[left] < flushed[right]; });
    long first_gap = flushed[order[1]] - flushed[order[0]];
    long second_gap = flushed[order[2]] - flushed[order[1]];
    int first_distance = (index[order[1]] - index[order[0]] + entries) % entries;
    int second_distance = (index[order[2]] - index[order[1]] + entries) % entries;
    double per_entry = (double)(second_gap - first_gap) / (double)(second_distance - first_distance);
    printf("    flushes %ld and %ld cycles apart over %d and %d entries, %.3f cycles an entry\n", first_gap,
           second_gap, first_distance, second_distance, per_entry);
    return per_entry * entries;
  }

  // Check the captured cells queue by queue
  int check_streams(const std::set<QueueKey> &damaged, int *lost_packets, std::string *problem);
};

int Bench::check_streams(const std::set<QueueKey> &damaged, int *lost_packets, std::string *problem) {
  std::map<QueueKey, std::vector<const Cell *>> queues;
  char text[256];
  int errors = 0;
  auto note = [&](const std::string &message) {
    if (errors < 10) printf("    %s\n", message.c_str());
    if (errors == 0) *problem = message;
    errors++;
  };

  for (const Cell &cell : cells) {
    const uint8_t *header = cell.bytes;
    if (crc8(header, 7) != header[7]) note("header check wrong");
    int type = header[0] >> 6;
    int cls = (header[0] >> 4) & 3;
    int queue = ((header[0] & 0xf) << 6) | (header[1] >> 2);
    uint64_t value = 0;
    for (int index = 0; index < 8; index++) value = (value << 8) | header[index];
    if ((value >> 8) & 0xfff) note("reserved header bits set");
    if (type > 1) {
      note("cell type not data");
      continue;
    }
    if (type == 0 && (queue >> 6)) note("unicast queue with group bits");
    queues[QueueKey{type == 1, queue, type == 1 ? 0 : cls}].push_back(&cell);
  }

  // Expected frames by port and sequence
  std::map<std::pair<int, int>, const Frame *> expected;
  for (const Frame &frame : delivered) expected[{frame.port, frame.sequence}] = &frame;
  std::set<std::pair<int, int>> found;
  *lost_packets = 0;

  for (auto &entry : queues) {
    const QueueKey &key = entry.first;
    bool allow_loss = damaged.count(key) != 0;
    std::vector<uint8_t> stream;
    std::vector<int> starts;
    long next_start = 0;
    int expected_sequence = 0;
    for (const Cell *cell : entry.second) {
      const uint8_t *header = cell->bytes;
      uint64_t value = 0;
      for (int index = 0; index < 8; index++) value = (value << 8) | header[index];
      int sequence = (int)((value >> 34) & 0xffff);
      bool first_valid = (value >> 33) & 1;
      int first = (int)((value >> 27) & 0x3f);
      bool pad = (value >> 26) & 1;
      int fill = (int)((value >> 20) & 0x3f);
      if (key.multicast && ((value >> 60) & 3) != (uint64_t)group_class[key.queue]) note("multicast class wrong");
      if (sequence != expected_sequence) {
        snprintf(text, sizeof text, "queue %d/%d: sequence %d, expected %d", key.queue, key.cls, sequence,
                 expected_sequence);
        note(text);
      }
      expected_sequence = (sequence + 1) & 0xffff;
      if (!pad && fill) note("fill set without pad");
      if (pad && fill == 0) note("pad cell with fill 0");
      if (!first_valid && first) note("first set without first_valid");
      long base = (long)stream.size();
      int length = pad ? fill : 64;
      if (pad)
        for (int index = fill; index < 64; index++)
          if (cell->bytes[8 + index]) note("flush cell padding not zero");

      // Follow the descriptor chain and compare it with first_valid
      bool starts_here = next_start >= base && next_start < base + length;
      if (first_valid) {
        long position = base + first;
        if (position != next_start) {
          if (allow_loss) {
            next_start = position;
          } else {
            snprintf(text, sizeof text, "queue %d/%d: descriptor flagged at %ld, expected at %ld", key.queue,
                     key.cls, position, next_start);
            note(text);
            next_start = position;
          }
        }
      } else if (starts_here) {
        snprintf(text, sizeof text, "queue %d/%d: descriptor at %ld not flagged", key.queue, key.cls, next_start);
        note(text);
      }
      stream.insert(stream.end(), cell->bytes + 8, cell->bytes + 8 + length);
      while (next_start + 4 <= (long)stream.size()) {
        uint32_t descriptor = 0;
        for (int index = 0; index < 4; index++) descriptor = (descriptor << 8) | stream[next_start + index];
        int frame_length = descriptor >> 21;
        if (frame_length < 64 || frame_length > 2000) {
          note("descriptor length out of range");
          next_start = 1L << 40;
          break;
        }
        starts.push_back((int)next_start);
        next_start += 4 + frame_length;
      }
    }

    // Rebuild each packet of the queue
    std::map<int, int> last_sequence;
    for (size_t index = 0; index < starts.size(); index++) {
      long start = starts[index];
      uint32_t descriptor = 0;
      for (int offset = 0; offset < 4; offset++) descriptor = (descriptor << 8) | stream[start + offset];
      int frame_length = descriptor >> 21;
      int port = (descriptor >> 18) & 7;
      int sequence = (descriptor >> 6) & 0xfff;
      bool multicast = (descriptor >> 5) & 1;
      if (descriptor & 0x1f) note("descriptor reserved bits set");
      if (multicast != key.multicast) note("descriptor multicast flag wrong");
      long end = start + 4 + frame_length;
      bool cut = (index + 1 < starts.size() && starts[index + 1] < end) || end > (long)stream.size();
      if (cut) {
        if (allow_loss || end > (long)stream.size()) {
          if (end > (long)stream.size()) note("packet tail never flushed");
          continue;
        }
        note("packet cut short");
        continue;
      }
      auto match = expected.find({port, sequence});
      if (match == expected.end()) {
        note("packet not expected");
        continue;
      }
      const Frame &frame = *match->second;
      if (found.count({port, sequence})) note("packet delivered twice");
      found.insert({port, sequence});
      if ((int)frame.bytes.size() != frame_length ||
          memcmp(frame.bytes.data(), stream.data() + start + 4, frame_length) != 0) {
        snprintf(text, sizeof text, "queue %d/%d: packet port %d seq %d bytes differ", key.queue, key.cls, port,
                 sequence);
        note(text);
      }
      bool right_queue = frame.multicast == key.multicast &&
                         frame.destination == key.queue &&
                         (frame.multicast || unicast_class(frame.pcp) == key.cls);
      if (!right_queue) note("packet in the wrong queue");
      if (last_sequence.count(port) && ((sequence - last_sequence[port]) & 0xfff) > 2048)
        note("packets of one port reordered");
      last_sequence[port] = sequence;
    }
  }

  for (const Frame &frame : delivered)
    if (!found.count({frame.port, frame.sequence})) {
      bool damaged_queue = damaged.count(QueueKey{frame.multicast, frame.destination,
                                                  frame.multicast ? 0 : unicast_class(frame.pcp)}) != 0;
      if (!damaged_queue) {
        snprintf(text, sizeof text, "packet port %d seq %d never delivered", frame.port, frame.sequence);
        note(text);
      } else {
        (*lost_packets)++;
      }
    }
  return errors;
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  const char *cell_file = argc > 1 ? argv[argc - 1] : "cells.txt";
  Bench bench(context.get());
  Bench &tb = bench;
  std::set<QueueKey> none;
  std::string problem;
  int lost = 0;

  printf("reset and sweep\n");
  tb.reset();
  long sweep_cycles = 0;
  while (!tb.top->sweep_done && sweep_cycles < 5000) {
    tb.step();
    sweep_cycles++;
  }
  printf("  sweep took %ld cycles\n", sweep_cycles);
  tb.check(tb.top->sweep_done && sweep_cycles <= SWEEP_CYCLES, "sweep_done within 1,025 cycles of reset",
           std::to_string(sweep_cycles));

  printf("registers\n");
  tb.check(tb.read_register(FLUSH_AGE) == 100 && tb.read_register(FLUSH_LEVEL) == 128 &&
               tb.read_register(FLUSH_GAP) == 64,
           "flush settings reset values");
  bool error = false;
  tb.access(true, ECC_SINGLE, 5, &error);
  bool refused = error;
  tb.access(false, 0x7ff, 0, &error);
  tb.check(refused && error, "write to a counter and unmapped read refused");
  tb.access(true, ECC_INJECT, 0x7, &error);
  tb.check(error, "injection into bank 3 refused");

  // Keep residue until the flush phase
  tb.write_register(FLUSH_AGE, 0);

  printf("back-to-back 64-byte unicast frames\n");
  tb.ready_percent = 100;
  tb.wait_percent = 0;
  for (int frame = 0; frame < 100; frame++)
    for (int port = 0; port < PORTS; port++)
      tb.send(port, Bench::unicast_address((frame * PORTS + port) % 7), 64, 5);
  long start = tb.cycle;
  size_t start_delivered = tb.delivered.size();
  tb.drain(200000);
  long first_cell = 0, last_cell = 0;
  for (const Cell &cell : tb.cells) {
    if (cell.cycle >= start && !first_cell) first_cell = cell.cycle;
    last_cell = cell.cycle;
  }
  double per_packet = (double)(last_cell - first_cell) / (double)(tb.delivered.size() - start_delivered);
  printf("  600 frames, %.2f cycles per frame from first to last cell\n", per_packet);
  tb.check(tb.delivered.size() - start_delivered == 600, "all 64-byte frames read");
  tb.check(per_packet <= 5.6, "faster than six ports at line rate (5.6 cycles)");

  printf("alternating queues on one packer\n");
  for (int frame = 0; frame < 60; frame++) {
    int card = (frame % 2) ? 6 : 5;
    tb.send(frame % PORTS, Bench::unicast_address(card), 64 + (frame * 37) % 200, 7);
  }
  tb.drain(200000);

  printf("mixed unicast and multicast traffic with waits, drops and cell stalls\n");
  tb.ready_percent = 60;
  tb.wait_percent = 10;
  for (int frame = 0; frame < 900; frame++) {
    int port = (int)(tb.random() % PORTS);
    int choice = (int)(tb.random() % 100);
    int length = (tb.random() % 4 == 0) ? 64 + (int)(tb.random() % 1937) : 64 + (int)(tb.random() % 100);
    uint64_t dmac;
    if (choice < 3)
      dmac = Bench::drop_address();
    else if (choice < 5)
      dmac = Bench::unicast_address(DROP_CARD);
    else if (choice < 45)
      dmac = Bench::group_address((int)(tb.random() % 12) * 3);
    else
      dmac = Bench::unicast_address((int)(tb.random() % 12));
    tb.send(port, dmac, length, (int)(tb.random() % 8));
  }
  tb.check(tb.drain(2000000), "mixed traffic drains");

  printf("one group and unicast queues on one bank\n");
  tb.ready_percent = 90;
  tb.wait_percent = 0;
  uint32_t buffered_before = tb.read_register(WRITES_BUFFERED);
  for (int frame = 0; frame < 400; frame++) {
    tb.send(0, Bench::group_address(3), 64 + (int)(tb.random() % 160), 0);
    for (int port = 1; port < PORTS; port++)
      tb.send(port, Bench::unicast_address(2 + 3 * (int)(tb.random() % 4)), 64 + (int)(tb.random() % 96), 5);
  }
  tb.check(tb.drain(2000000), "same-bank traffic drains");
  printf("  %u multicast writes buffered\n", tb.read_register(WRITES_BUFFERED) - buffered_before);

  printf("group writes\n");
  int busy_unused = tb.group_write(700);
  tb.check(busy_unused == 0, "unused group answered not busy", std::to_string(busy_unused));
  tb.send(0, Bench::group_address(701), 100, 0);
  tb.drain(100000);
  int busy_residue = tb.group_write(701);
  tb.check(busy_residue == 1, "group with residue answered busy", std::to_string(busy_residue));

  // Write unused groups while lookups run, each at another offset into the traffic
  int overlapped_requests = 0;
  int early_acks = 0;
  int acks_with_lookups = 0;
  int writes_refused = 0;
  for (int write = 0; write < 24; write++) {
    for (int port = 0; port < PORTS; port++)
      tb.send(port, Bench::unicast_address(1 + port), 64 + (int)(tb.random() % 64), port);
    tb.run(5 + write % 7);
    int busy = tb.group_write(710 + write);
    writes_refused += busy != 0;
    overlapped_requests += tb.group_request_overlap;
    early_acks += tb.group_ack_delay < 4;
    acks_with_lookups += tb.group_ack_overlap;
  }
  tb.drain(200000);
  printf("  24 group writes in traffic, %d raised with a lookup in flight\n", overlapped_requests);
  tb.check(overlapped_requests > 0 && writes_refused == 0, "group writes met lookups in flight",
           std::to_string(writes_refused) + " refused");
  tb.check(early_acks == 0 && acks_with_lookups == 0, "lookups finished before the acknowledge",
           std::to_string(early_acks) + " early, " + std::to_string(acks_with_lookups) + " with lookups owed");

  // Raise a write to an unused group a set number of cycles after a frame of
  // the group reaches its port (negative: before it), so that the group's
  // lookup is in each of its three cycles, or not yet issued, at the request
  // and as the drain ends. The group is busy exactly when its lookup was
  // requested before the acknowledge, because its packet then stays in the
  // port, the packer or the residue (100 bytes leave 40 of residue).
  printf("group writes with a packet of the group in the lookup\n");
  int wrong_answers = 0;
  int in_flight_writes = 0;
  std::set<long> offsets;
  tb.lookups_in_hold = 0;
  tb.drain(100000);
  for (int delay = -3; delay <= 10; delay++) {
    int group = 750 + delay;
    tb.watched_dmac = Bench::group_address(group);
    tb.watched_lookup_cycle = -1;
    if (delay < 0) {
      tb.raise_group_write(group);
      tb.run(-delay);
      tb.send(delay & 1 ? 2 : 3, Bench::group_address(group), 100, 0);
    } else {
      tb.send(delay % PORTS, Bench::group_address(group), 100, 0);
      tb.run(delay);
      tb.raise_group_write(group);
    }
    int busy = tb.finish_group_write();
    long ack_cycle = tb.group_request_cycle + tb.group_ack_delay;
    bool looked_up = tb.watched_lookup_cycle >= 0 && tb.watched_lookup_cycle < ack_cycle;
    long offset = looked_up ? tb.watched_lookup_cycle - tb.group_request_cycle : 999;
    if (looked_up) offsets.insert(offset);
    in_flight_writes += looked_up && offset > -LOOKUP_LATENCY && offset <= 0;
    bool right = busy == (looked_up ? 1 : 0);
    wrong_answers += !right;
    if (looked_up)
      printf("  group %d: lookup %ld cycles after the request, acknowledge after %ld, busy %d%s\n", group, offset,
             tb.group_ack_delay, busy, right ? "" : ", expected 1");
    else
      printf("  group %d: no lookup before the acknowledge (after %ld), busy %d%s\n", group, tb.group_ack_delay,
             busy, right ? "" : ", expected 0");
    tb.drain(100000);
  }
  tb.watched_dmac = 0;
  bool every_stage = offsets.count(0) && offsets.count(-1) && offsets.count(-2) && offsets.count(-3);
  tb.check(every_stage, "a lookup of the group in each cycle from its request to its answer at a request",
           std::to_string(in_flight_writes) + " writes with a lookup in flight");
  tb.check(wrong_answers == 0, "group with a packet in the lookup answered busy, unused group not busy",
           std::to_string(wrong_answers) + " wrong");
  tb.check(tb.lookups_in_hold == 0, "no lookup issued between the request and the acknowledge",
           std::to_string(tb.lookups_in_hold));

  printf("flush every residue\n");
  uint32_t flushes_before = tb.read_register(FLUSH_CELLS);
  tb.write_register(FLUSH_GAP, 4);
  tb.write_register(FLUSH_AGE, 2);
  tb.check(tb.drain(400000), "flushes drain");
  uint32_t flushes = tb.read_register(FLUSH_CELLS) - flushes_before;
  int pad_cells = 0;
  for (const Cell &cell : tb.cells) pad_cells += (cell.bytes[4] >> 2) & 1;
  printf("  %u flush cells\n", flushes);
  tb.check(flushes > 0 && (int)flushes == pad_cells, "flush cells counted", std::to_string(pad_cells));
  int busy_flushed = tb.group_write(701);
  tb.check(busy_flushed == 0, "flushed and dequeued group answered not busy", std::to_string(busy_flushed));

  printf("stream check after flush\n");
  int errors = tb.check_streams(none, &lost, &problem);
  printf("  %zu cells, %zu packets delivered, %zu dropped\n", tb.cells.size(), tb.delivered.size(),
         tb.dropped.size());
  tb.check(errors == 0 && lost == 0, "every packet rebuilt from the cells", problem);

  long leftover = 0;
  for (auto &entry : tb.reserved) leftover += entry.second;
  tb.check(leftover == 0, "reservations minus releases equal the data cells", std::to_string(leftover));
  uint32_t lookup_drops = tb.read_register(DROP_LOOKUP);
  uint32_t admit_drops = tb.read_register(DROP_ADMIT);
  tb.check((int)lookup_drops == tb.lookup_drops && (int)admit_drops == tb.admission_drops &&
               (int)tb.dropped.size() == tb.lookup_drops + tb.admission_drops,
           "drop counters match the dropped frames");
  printf("  store: %u multicast read waits, %u write stalls, %u buffered writes\n", tb.read_register(READ_WAIT),
         tb.read_register(WRITE_STALL), tb.read_register(WRITES_BUFFERED));

  // Write the cells for the model check before any error is injected
  FILE *output = fopen(cell_file, "w");
  if (output) {
    fprintf(output, "# Cells from tb/segmenter before error injection\n");
    for (const Cell &cell : tb.cells) {
      for (int index = 0; index < 72; index++) fprintf(output, "%02x", cell.bytes[index]);
      fprintf(output, "\n");
    }
    fclose(output);
    printf("  wrote %zu cells to %s\n", tb.cells.size(), cell_file);
  }
  tb.check(output != nullptr, "cell file written", cell_file);

  printf("single-bit error injection\n");
  tb.write_register(FLUSH_AGE, 0);
  int card = 20;
  int damaged_class = tb.unicast_class(0);
  int bank = (1024 + 64 * damaged_class + card) % 3;
  tb.send(1, Bench::unicast_address(card), 100, 0);
  tb.drain(100000);
  tb.write_register(ECC_INJECT, 1 | (bank << 1) | (2 << 3));
  tb.send(1, Bench::unicast_address(card), 120, 0);
  tb.drain(100000);
  tb.send(1, Bench::unicast_address(card), 90, 0);
  tb.drain(100000);
  uint32_t singles = tb.read_register(ECC_SINGLE);
  tb.check(singles == 1, "single error counted once", std::to_string(singles));
  tb.check((tb.read_register(STATUS) & 2) == 0, "injection disarmed after use");

  printf("double-bit error injection\n");
  card = 21;
  bank = (1024 + 64 * damaged_class + card) % 3;
  tb.send(2, Bench::unicast_address(card), 100, 0);
  tb.drain(100000);
  tb.write_register(ECC_INJECT, 1 | (bank << 1) | (5 << 3) | (1 << 6));
  tb.send(2, Bench::unicast_address(card), 120, 0);
  tb.drain(100000);
  tb.send(2, Bench::unicast_address(card), 90, 0);
  tb.drain(100000);
  tb.write_register(FLUSH_AGE, 2);
  tb.drain(200000);
  uint32_t doubles = tb.read_register(ECC_DOUBLE);
  tb.check(doubles == 1, "double error counted once", std::to_string(doubles));
  std::set<QueueKey> damaged{QueueKey{false, card, damaged_class}};
  errors = tb.check_streams(damaged, &lost, &problem);
  printf("  %d packet lost on the damaged queue\n", lost);
  tb.check(errors == 0 && lost == 1, "only the packet in the bad entry is lost", problem);

  // Time the age scanners' laps against the specified bounds, with a flush
  // slot in every cycle so that no flush waits for the one before it
  printf("age scanner laps\n");
  tb.wait_percent = 0;
  tb.ready_percent = 100;
  tb.write_register(FLUSH_GAP, 0);
  double unicast_lap = tb.scanner_lap(false, false);
  printf("  unicast table, no traffic: %.0f cycles a lap, bound %ld\n", unicast_lap, UNICAST_LAP_IDLE);
  tb.check(unicast_lap > 0 && unicast_lap <= UNICAST_LAP_IDLE, "unicast scanner lap within its bound",
           std::to_string(std::lround(unicast_lap)) + " cycles");
  double multicast_lap = tb.scanner_lap(true, false);
  printf("  multicast table, no traffic: %.0f cycles a lap, bound %ld\n", multicast_lap, MULTICAST_LAP_IDLE);
  tb.check(multicast_lap > 0 && multicast_lap <= MULTICAST_LAP_IDLE, "multicast scanner lap within its bound",
           std::to_string(std::lround(multicast_lap)) + " cycles");
  double loaded_lap = tb.scanner_lap(true, true);
  printf("  multicast table, 64-byte frames at line rate: %.0f cycles a lap, bound %ld\n", loaded_lap,
         MULTICAST_LAP_LOADED);
  tb.check(loaded_lap > 0 && loaded_lap <= MULTICAST_LAP_LOADED, "loaded multicast scanner lap within its bound",
           std::to_string(std::lround(loaded_lap)) + " cycles");

  // Send 2,000-byte frames from port 0 against 64-byte frames from the other
  // five ports, all to one card whose queue sends a cell in one cycle of four
  // and whose cap admits two of the large packets
  printf("large packets against small ones at one card's cap\n");
  const int CAP = 66;
  const int LARGE_FRAMES = 8;
  const int SMALL_FRAMES = 300;
  const double DRAIN_SHARE = 0.25;
  tb.unicast_cap = CAP;
  tb.card_drain_percent = (int)(100 * DRAIN_SHARE);
  tb.write_register(FLUSH_AGE, 0);
  for (int frame = 0; frame < LARGE_FRAMES; frame++) tb.send(0, Bench::unicast_address(9), 2000, 0);
  for (int frame = 0; frame < SMALL_FRAMES; frame++)
    for (int port = 1; port < PORTS; port++) tb.send(port, Bench::unicast_address(9), 64, port % 2 ? 5 : 0);

  // Stop counting once the small frames are gone, when nothing else competes
  int small_left = 1;
  while (small_left && tb.cycle < 2000000) {
    tb.step();
    small_left = 0;
    for (int port = 1; port < PORTS; port++)
      small_left += (int)(tb.pending[port].size() + tb.committed[port].size());
  }
  int large_before_small_end = tb.large_granted;
  long large_wait = tb.large_longest_wait;
  tb.write_register(FLUSH_AGE, 2);
  tb.check(tb.drain(400000), "large and small frames drain");

  // Let the card's queue empty
  tb.run(4 * (CAP + 5 * 3) * 100 / tb.card_drain_percent);
  tb.check(tb.card_queue.empty(), "the card's queue sent every cell");
  tb.unicast_cap = 0;

  // A waiting large packet lets at most the five other ports' 3-cell packets
  // pass, then needs the card's usage down to CAP - 33, so it waits for at most
  // CAP + 5 x 3 cells to leave, doubled for the random drain
  long wait_bound = std::lround(2 * (CAP + 5 * 3) / DRAIN_SHARE);
  printf("  %d of %d large packets admitted while the small ones ran, longest wait %ld cycles, bound %ld\n",
         large_before_small_end, LARGE_FRAMES, large_wait, wait_bound);
  tb.check(large_before_small_end == LARGE_FRAMES && large_wait <= wait_bound,
           "a large packet at a busy card's cap is admitted within its bound",
           std::to_string(large_before_small_end) + " admitted, longest wait " + std::to_string(large_wait));
  errors = tb.check_streams(damaged, &lost, &problem);
  tb.check(errors == 0 && lost == 1, "every packet rebuilt after the cap case", problem);

  // The scheduler adds a grant to TOTAL_USAGE and an entry's open or close to its rooms a
  // cycle late, so it needs every request at least three cycles after the one before
  printf("  %ld admission requests, shortest gap %ld cycles\n", tb.admit_requests, tb.shortest_admit_gap);
  tb.check(tb.admit_requests > 1000 && tb.shortest_admit_gap >= 3, "admission requests at least three cycles apart",
           std::to_string(tb.shortest_admit_gap));

  tb.top->final();
  printf("%d passed, %d failed\n", tb.passed, tb.failed);
  return tb.failed ? 1 : 0;
}
