// Residue store stress testbench

#include <fcntl.h>
#include <unistd.h>

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vsegmenter.h"
#include "verilated.h"

namespace {

FILE* console = stdout;
std::string build_dir = ".";
std::string root_dir = ".";
std::string python = "python3";

// Cycles from a lookup request to its answer, as the lookup unit specifies
constexpr int lookup_latency = 3;

void say(const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::vfprintf(console, format, args);
    va_end(args);
    std::fflush(console);
}

uint32_t crc32(const std::vector<uint8_t>& data) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : data) {
        crc ^= byte;
        for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

void put_bits(uint32_t* words, int lsb, int width, uint64_t value) {
    for (int bit = 0; bit < width; ++bit) {
        int position = lsb + bit;
        uint32_t mask = 1u << (position % 32);
        if ((value >> bit) & 1) words[position / 32] |= mask;
        else words[position / 32] &= ~mask;
    }
}

uint64_t get_bits(const uint32_t* words, int lsb, int width) {
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit) {
        int position = lsb + bit;
        value |= uint64_t((words[position / 32] >> (position % 32)) & 1) << bit;
    }
    return value;
}

std::string hex(const std::vector<uint8_t>& bytes) {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    for (uint8_t byte : bytes) {
        text += digits[byte >> 4];
        text += digits[byte & 15];
    }
    return text;
}

// Stimulus

struct PacketSpec {
    bool multicast = false;
    int dest = 0;
    int cls = 0;
    int length = 64;
    int gap = 0;
    bool miss = false;
};

struct Frame {
    int id = 0;
    int port = 0;
    int sequence = 0;
    int row = 0;
    int rows = 0;
    uint64_t dmac = 0;
    int pcp = 0;
    PacketSpec spec;
    std::vector<uint8_t> bytes;
    bool started = false;
    bool popped = false;
};

uint64_t dmac_of(const PacketSpec& spec, int serial) {
    if (spec.miss) return 0x02FF00000000ull | uint64_t(serial & 0xFFFF);
    if (spec.multicast) return 0x01005E000000ull | uint64_t(spec.dest);
    return 0x020000000000ull | (uint64_t(spec.cls) << 8) | uint64_t(spec.dest);
}

uint64_t group_bitmap(int group) {
    return (1ull << (group % 64)) | (1ull << ((group * 7 + 3) % 64)) | (1ull << ((group * 13 + 40) % 64));
}

int entry_of(const PacketSpec& spec) {
    return spec.multicast ? spec.dest : 1024 + 64 * spec.cls + spec.dest;
}

struct Settings {
    double ready_rate = 0.8;
    double drain_rate = 0.5;
    double grant_rate = 0.9;
    bool flush_settings = false;

    // FLUSH_AGE is in microseconds and FLUSH_GAP in cycles
    uint32_t flush_age = 0;
    uint32_t flush_level = 0;
    uint32_t flush_gap = 0;
};

struct Scenario {
    std::string name;
    std::string description;
    Settings settings;
    std::function<void(std::mt19937_64&, std::vector<std::vector<PacketSpec>>&)> build;
};

// Register map taken from the segmenter register document by register_map.py

std::map<std::string, uint32_t> registers;
std::string register_problem;

void load_registers(const std::string& path) {
    std::ifstream file(path);
    if (!file) {
        register_problem = "register map file " + path + " missing";
        return;
    }
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string name, address;
        fields >> name >> address;
        if (name == "error") {
            register_problem = line.substr(6);
            return;
        }
        registers[name] = uint32_t(std::stoul(address, nullptr, 0));
    }
}

// Testbench around the segmenter

class Bench {
  public:
    Bench(VerilatedContext* context, const Scenario& scenario, uint64_t seed, int classes)
        : context_(context), scenario_(scenario), random_(seed), classes_(classes) {
        top_ = std::make_unique<Vsegmenter>(context_);
    }

    ~Bench() { top_->final(); }

    bool run();

  private:
    struct Port {
        std::deque<PacketSpec> pending;
        std::deque<Frame> committed;
        std::vector<std::vector<uint8_t>> memory = std::vector<std::vector<uint8_t>>(512, std::vector<uint8_t>(32));
        std::vector<int> owner = std::vector<int>(512, -1);
        int write_row = 0;
        int free_rows = 512;
        int sequence = 0;
        int gap_left = 0;
        bool read_valid = false;
        std::vector<uint8_t> read_stage = std::vector<uint8_t>(32);
        std::vector<uint8_t> read_out = std::vector<uint8_t>(32);
    };

    struct Lookup {
        bool valid = false;
        uint64_t dmac = 0;
    };

    struct Register {
        bool write;
        uint32_t address;
        uint32_t data;
        std::string name;
    };

    void fail(const std::string& message);
    void tick();
    void drive();
    void observe();
    void commit_frames();
    bool write_register(const std::string& name, uint32_t value);
    bool idle() const;
    bool write_files();
    bool run_checker();

    VerilatedContext* context_;
    const Scenario& scenario_;
    std::mt19937_64 random_;
    int classes_;
    std::unique_ptr<Vsegmenter> top_;
    uint64_t cycle_ = 0;
    bool enabled_ = false;
    bool checking_ = true;
    int failures_ = 0;
    int next_id_ = 0;
    Port ports_[6];
    std::map<int, Frame> frames_;
    std::vector<int> start_order_;
    Lookup lookup_stage_[lookup_latency];
    bool admit_pending_ = false;
    int admit_answer_ = 0;
    bool cell_ready_ = false;
    std::vector<std::vector<uint8_t>> cells_;
    std::deque<std::pair<bool, int>> buffer_;
    uint32_t mcast_dequeued_[3] = {0, 0, 0};
    std::deque<Register> register_queue_;
    int register_wait_ = 0;
    uint64_t last_progress_ = 0;
    uint64_t grants_ = 0;
    uint64_t waits_ = 0;
    uint64_t releases_ = 0;
    uint64_t stalled_cycles_ = 0;
    uint64_t both_release_ = 0;
    int last_release_kind_ = -1;
    uint64_t last_release_cycle_ = 0;
    std::set<int> entries_;
};

void Bench::fail(const std::string& message) {
    if (!checking_) return;
    if (failures_ < 20) say("  FAIL cycle %llu: %s\n", (unsigned long long)cycle_, message.c_str());
    ++failures_;
}

void Bench::commit_frames() {
    for (int port = 0; port < 6; ++port) {
        Port& model = ports_[port];
        if (model.gap_left > 0) {
            --model.gap_left;
            continue;
        }
        if (model.pending.empty() || model.committed.size() >= 8) continue;
        PacketSpec spec = model.pending.front();
        int rows = (spec.length + 31) / 32;
        if (rows > model.free_rows) continue;
        model.pending.pop_front();

        // Build the frame with a valid FCS
        Frame frame;
        frame.id = next_id_++;
        frame.port = port;
        frame.sequence = model.sequence;
        model.sequence = (model.sequence + 1) % 4096;
        frame.row = model.write_row;
        frame.rows = rows;
        frame.spec = spec;
        frame.dmac = dmac_of(spec, frame.id);
        frame.pcp = int(random_() % 8);
        for (int index = 5; index >= 0; --index) frame.bytes.push_back(uint8_t(frame.dmac >> (8 * index)));
        const uint8_t source[6] = {0x02, 0x00, 0x00, 0x00, 0xA0, uint8_t(port)};
        frame.bytes.insert(frame.bytes.end(), source, source + 6);
        uint16_t tci = uint16_t(frame.pcp << 13 | 1);
        const uint8_t tag[6] = {0x81, 0x00, uint8_t(tci >> 8), uint8_t(tci), 0x88, 0xB5};
        frame.bytes.insert(frame.bytes.end(), tag, tag + 6);
        frame.bytes.push_back(uint8_t(frame.id >> 16));
        frame.bytes.push_back(uint8_t(frame.id >> 8));
        frame.bytes.push_back(uint8_t(frame.id));
        while (int(frame.bytes.size()) < spec.length - 4) frame.bytes.push_back(uint8_t(random_()));
        uint32_t fcs = crc32(frame.bytes);
        for (int index = 0; index < 4; ++index) frame.bytes.push_back(uint8_t(fcs >> (8 * index)));

        // Store it in the port buffer
        for (int offset = 0; offset < spec.length; ++offset) {
            int row = (frame.row + offset / 32) % 512;
            model.memory[row][offset % 32] = frame.bytes[offset];
        }
        for (int index = 0; index < rows; ++index) model.owner[(frame.row + index) % 512] = frame.id;
        model.write_row = (model.write_row + rows) % 512;
        model.free_rows -= rows;
        model.gap_left = spec.gap;
        frames_[frame.id] = frame;
        model.committed.push_back(frame);
    }
}

void Bench::drive() {
    Vsegmenter& top = *top_;

    // Ingress heads and read data
    top.head_valid = 0;
    top.head_row = 0;
    top.head_pcp = 0;
    for (int word = 0; word < 3; ++word) top.head_length[word] = 0, top.head_sequence[word] = 0;
    for (int word = 0; word < 9; ++word) top.head_dmac[word] = 0;
    for (int port = 0; port < 6; ++port) {
        Port& model = ports_[port];
        if (enabled_ && !model.committed.empty()) {
            const Frame& head = model.committed.front();
            top.head_valid |= 1 << port;
            top.head_row |= uint64_t(head.row) << (9 * port);
            top.head_pcp |= uint32_t(head.pcp) << (3 * port);
            put_bits(top.head_length.data(), 11 * port, 11, head.spec.length);
            put_bits(top.head_sequence.data(), 12 * port, 12, head.sequence);
            put_bits(top.head_dmac.data(), 48 * port, 48, head.dmac);
        }
        for (int byte = 0; byte < 32; ++byte)
            put_bits(top.read_data.data(), 256 * port + 248 - 8 * byte, 8, model.read_out[byte]);
    }

    // Answer the lookup requested lookup_latency cycles ago
    const Lookup& answer = lookup_stage_[lookup_latency - 1];
    top.lookup_done = answer.valid;
    top.lookup_hit = 0;
    top.lookup_drop = 0;
    top.lookup_multicast = 0;
    top.lookup_destination = 0;
    top.lookup_class = 0;
    if (answer.valid) {
        bool found = false;
        for (const auto& item : frames_) {
            const Frame& frame = item.second;
            if (frame.dmac != answer.dmac || frame.popped) continue;
            found = true;
            if (frame.spec.miss) {
                top.lookup_drop = 1;
            } else {
                top.lookup_hit = 1;
                top.lookup_multicast = frame.spec.multicast;
                top.lookup_destination = frame.spec.dest;
                top.lookup_class = frame.spec.cls;
            }
            break;
        }
        if (!found) fail("lookup of an address that no head frame carries");
    }

    // Scheduler side
    top.group_write_request = 0;
    top.group_write_group = 0;
    top.admit_answer = admit_pending_ ? admit_answer_ : 0;
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    cell_ready_ = buffer_.size() < 256 && chance(random_) < scenario_.settings.ready_rate;
    top.cell_ready = cell_ready_;
    top.buffer_level = uint16_t(std::min<size_t>(buffer_.size(), 511));
    top.mcast_dequeued = (mcast_dequeued_[0] & 1023) | (mcast_dequeued_[1] & 1023) << 10 | (mcast_dequeued_[2] & 1023) << 20;

    // Register bus
    top.reg_select = 0;
    top.reg_write = 0;
    top.reg_addr = 0;
    top.reg_wdata = 0;
    if (!register_queue_.empty()) {
        const Register& access = register_queue_.front();
        top.reg_select = 1;
        top.reg_write = access.write;
        top.reg_addr = access.address & 0xFFF;
        top.reg_wdata = access.data;
    }
}

void Bench::observe() {
    Vsegmenter& top = *top_;
    std::uniform_real_distribution<double> chance(0.0, 1.0);

    // Register access completes on ack
    if (!register_queue_.empty()) {
        if (top.reg_ack) {
            if (top.reg_error) fail("register " + register_queue_.front().name + " answered with error");
            if (!register_queue_.front().write)
                say("  register %s reads %u\n", register_queue_.front().name.c_str(), unsigned(top.reg_rdata));
            register_queue_.pop_front();
            register_wait_ = 0;
        } else if (++register_wait_ > 200) {
            fail("register " + register_queue_.front().name + " never acknowledged");
            register_queue_.pop_front();
            register_wait_ = 0;
        }
    }

    // Port reads, with the first read of a head row starting the packet
    for (int port = 0; port < 6; ++port) {
        Port& model = ports_[port];
        if (model.read_valid) model.read_out = model.read_stage;
        model.read_valid = false;
        if (!((top.read_enable >> port) & 1)) continue;
        int row = int((top.read_row >> (9 * port)) & 511);
        model.read_valid = true;
        model.read_stage = model.memory[row];
        if (model.committed.empty()) {
            fail("port " + std::to_string(port) + " read with no head frame");
            continue;
        }
        Frame& head = model.committed.front();
        if (model.owner[row] != head.id) {
            fail("port " + std::to_string(port) + " read row " + std::to_string(row) + " outside its head frame");
            continue;
        }
        if (!head.started) {
            if (row != head.row) fail("port " + std::to_string(port) + " first read is not the head row");
            if (head.spec.miss) fail("port " + std::to_string(port) + " reads a frame that missed the lookup");
            head.started = true;
            frames_[head.id].started = true;
            start_order_.push_back(head.id);
            entries_.insert(entry_of(head.spec));
            last_progress_ = cycle_;
        }
    }

    // Head pops
    for (int port = 0; port < 6; ++port) {
        if (!((top.head_pop >> port) & 1)) continue;
        Port& model = ports_[port];
        if (model.committed.empty() || !enabled_) {
            fail("port " + std::to_string(port) + " popped with no head frame");
            continue;
        }
        Frame head = model.committed.front();
        if (!head.started && !head.spec.miss)
            fail("port " + std::to_string(port) + " dropped frame " + std::to_string(head.id) + " that should be packed");
        model.committed.pop_front();
        model.free_rows += head.rows;
        frames_[head.id].popped = true;
        last_progress_ = cycle_;
    }

    // Shift the lookup pipeline
    for (int stage = lookup_latency - 1; stage > 0; --stage) lookup_stage_[stage] = lookup_stage_[stage - 1];
    lookup_stage_[0] = Lookup{bool(top.lookup_request), top.lookup_dmac};

    // Admission, answered next cycle
    admit_pending_ = false;
    if (top.admit_request) {
        int cells = 0;
        bool matched = false;
        for (int port = 0; port < 6; ++port) {
            const Port& model = ports_[port];
            if (model.committed.empty()) continue;
            const Frame& head = model.committed.front();
            cells = (head.spec.length + 4 + 63) / 64 + 1;
            bool same = !head.spec.miss && bool(top.admit_multicast) == head.spec.multicast &&
                        top.admit_class == head.spec.cls && top.admit_cells == cells &&
                        (head.spec.multicast || top.admit_card == head.spec.dest);
            matched = matched || same;
        }
        if (!matched) fail("admission request matches no head frame");
        admit_pending_ = true;
        admit_answer_ = chance(random_) < scenario_.settings.grant_rate ? 1 : 2;
        if (admit_answer_ == 1) ++grants_;
        else ++waits_;
    }

    // Releases of two packers close together
    if (top.release_valid) {
        ++releases_;
        int kind = top.release_multicast;
        if (last_release_kind_ >= 0 && kind != last_release_kind_ && cycle_ - last_release_cycle_ <= 1) ++both_release_;
        last_release_kind_ = kind;
        last_release_cycle_ = cycle_;
    }

    // Cell capture
    if (top.cell_valid && cell_ready_) {
        std::vector<uint8_t> cell(72);
        for (int byte = 0; byte < 72; ++byte) cell[byte] = uint8_t(get_bits(top.cell_data.data(), 568 - 8 * byte, 8));
        bool multicast = (cell[0] >> 6) == 1;
        int cls = (cell[0] >> 4) & 3;
        buffer_.push_back({multicast, cls});
        cells_.push_back(cell);
        last_progress_ = cycle_;
    }
    if (top.cell_valid && !cell_ready_) ++stalled_cycles_;

    // Scheduler dequeue
    if (!buffer_.empty() && chance(random_) < scenario_.settings.drain_rate) {
        if (buffer_.front().first) ++mcast_dequeued_[buffer_.front().second];
        buffer_.pop_front();
    }
}

void Bench::tick() {
    if (enabled_) commit_frames();
    drive();
    top_->clk = 0;
    top_->eval();
    observe();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
}

bool Bench::write_register(const std::string& name, uint32_t value) {
    auto found = registers.find(name);
    if (found == registers.end()) {
        fail("cannot set " + name + ": " + (register_problem.empty() ? "not in the register map" : register_problem));
        return false;
    }
    register_queue_.push_back(Register{true, found->second, value, name});
    return true;
}

bool Bench::idle() const {
    for (const Port& port : ports_)
        if (!port.pending.empty() || !port.committed.empty()) return false;
    return true;
}

bool Bench::write_files() {
    std::string base = build_dir + "/" + scenario_.name;
    std::ofstream cells(base + ".cells");
    std::ofstream packets(base + ".packets");
    if (!cells || !packets) {
        fail("cannot write " + base + ".cells or .packets");
        return false;
    }
    cells << "# " << scenario_.name << ": cells in arrival order\n";
    for (const auto& cell : cells_) cells << hex(cell) << "\n";
    packets << "# " << scenario_.name << ": packets in packer start order\n";
    std::set<int> groups;
    for (int id : start_order_) {
        const Frame& frame = frames_.at(id);
        packets << "P " << (frame.spec.multicast ? "m " : "u ") << frame.spec.dest << " " << frame.spec.cls << " "
                << frame.port << " " << frame.sequence << " " << hex(frame.bytes) << "\n";
        if (frame.spec.multicast) groups.insert(frame.spec.dest);
    }
    for (int group : groups) {
        char text[40];
        std::snprintf(text, sizeof text, "G %d %016llx\n", group, (unsigned long long)group_bitmap(group));
        packets << text;
    }
    return true;
}

bool Bench::run_checker() {
    std::string base = build_dir + "/" + scenario_.name;
    std::string command = "cd " + root_dir + " && PYTHONPATH=" + root_dir + " " + python + " " + root_dir +
                          "/tb/residue_stress/check_stress.py --cells " + base + ".cells --packets " + base +
                          ".packets > " + base + ".check 2>&1";
    int status = std::system(command.c_str());
    std::ifstream report(base + ".check");
    std::string line;
    while (std::getline(report, line)) say("    %s\n", line.c_str());
    if (status != 0) {
        fail("cell check failed (" + base + ".check)");
        return false;
    }
    return true;
}

bool Bench::run() {
    Vsegmenter& top = *top_;
    say("test %s: %s\n", scenario_.name.c_str(), scenario_.description.c_str());

    // Build the traffic
    std::vector<std::vector<PacketSpec>> traffic(6);
    scenario_.build(random_, traffic);
    size_t total = 0;
    for (int port = 0; port < 6; ++port) {
        for (const PacketSpec& spec : traffic[port]) {
            if (!spec.miss && (spec.cls >= classes_ || (!spec.multicast && spec.dest > 63) || spec.dest > 1023)) {
                fail("scenario names a queue outside this configuration");
                return false;
            }
        }
        ports_[port].pending.assign(traffic[port].begin(), traffic[port].end());
        total += traffic[port].size();
    }
    say("  %zu packets on 6 ports\n", total);

    // Reset and sweep
    top.test_enable = 0;
    top.reset_n = 1;
    top.clk = 0;
    top.eval();
    top.reset_n = 0;
    top.eval();
    checking_ = false;
    tick();
    checking_ = true;
    for (int index = 0; index < 7; ++index) tick();
    top.reset_n = 1;
    uint64_t sweep_start = cycle_;
    while (!top.sweep_done && cycle_ - sweep_start < 20000) tick();
    if (!top.sweep_done) {
        fail("sweep_done never rose after reset");
        return false;
    }
    say("  sweep done after %llu cycles\n", (unsigned long long)(cycle_ - sweep_start));

    // Flush settings
    if (scenario_.settings.flush_settings) {
        write_register("FLUSH_AGE", scenario_.settings.flush_age);
        write_register("FLUSH_LEVEL", scenario_.settings.flush_level);
        write_register("FLUSH_GAP", scenario_.settings.flush_gap);
        while (!register_queue_.empty()) tick();
    }

    // Traffic
    enabled_ = true;
    last_progress_ = cycle_;
    uint64_t traffic_start = cycle_;
    uint64_t report_at = cycle_ + 20000;
    while (!idle()) {
        tick();
        if (cycle_ - last_progress_ > 100000) {
            fail("no progress for 100000 cycles with packets waiting");
            break;
        }
        if (cycle_ >= report_at) {
            say("  cycle %llu: %zu started, %zu cells\n", (unsigned long long)(cycle_ - traffic_start),
                start_order_.size(), cells_.size());
            report_at += 20000;
        }
    }
    uint64_t traffic_cycles = cycle_ - traffic_start;

    // Drain, and leave time for the age scanner to flush every entry
    uint64_t drain_start = cycle_;
    while (cycle_ - last_progress_ < 30000 && cycle_ - drain_start < 600000) tick();
    say("  %zu packets started in %llu cycles, %zu cells, drained after %llu cycles\n", start_order_.size(),
        (unsigned long long)traffic_cycles, cells_.size(), (unsigned long long)(cycle_ - drain_start));
    say("  %llu grants, %llu waits, %llu releases, %llu cycles with cell_valid held, %llu unicast and multicast "
        "releases within one cycle, %zu entries\n",
        (unsigned long long)grants_, (unsigned long long)waits_, (unsigned long long)releases_,
        (unsigned long long)stalled_cycles_, (unsigned long long)both_release_, entries_.size());

    // Read the stall and write-buffer counters that the register map names
    for (const auto& item : registers)
        if (item.first.find("STALL") != std::string::npos || item.first.find("BUFFER") != std::string::npos)
            register_queue_.push_back(Register{false, item.second, 0, item.first});
    while (!register_queue_.empty()) tick();

    if (write_files()) run_checker();
    return failures_ == 0;
}

// Scenarios

int pick(std::mt19937_64& random, const std::vector<int>& items) { return items[random() % items.size()]; }

int short_length(std::mt19937_64& random) {
    static const int lengths[] = {64, 65, 66, 96, 97, 100, 124, 125, 127, 128};
    return lengths[random() % 10];
}

std::vector<int> groups_in_bank(int bank, int count, int first) {
    std::vector<int> groups;
    for (int group = first; int(groups.size()) < count; ++group)
        if (group % 3 == bank) groups.push_back(group);
    return groups;
}

std::vector<std::pair<int, int>> unicast_in_bank(int bank, int count, int classes) {
    std::vector<std::pair<int, int>> queues;
    for (int cls = 0; cls < classes; ++cls)
        for (int card = 0; card < 64; ++card)
            if ((1024 + 64 * cls + card) % 3 == bank) queues.push_back({card, cls});
    std::vector<std::pair<int, int>> chosen;
    for (int index = 0; int(chosen.size()) < count; ++index) chosen.push_back(queues[(index * 7) % queues.size()]);
    return chosen;
}

PacketSpec unicast(int card, int cls, int length) {
    PacketSpec spec;
    spec.dest = card;
    spec.cls = cls;
    spec.length = length;
    return spec;
}

PacketSpec multicast(int group, int cls, int length) {
    PacketSpec spec;
    spec.multicast = true;
    spec.dest = group;
    spec.cls = cls;
    spec.length = length;
    return spec;
}

int group_class(int group, int classes) { return (group / 3) % classes; }

std::vector<Scenario> make_scenarios(int classes, int scale) {
    std::vector<Scenario> scenarios;

    // A few packets one at a time
    Scenario single;
    single.name = "single_packets";
    single.description = "one port, unicast and multicast packets of the edge lengths, spaced out";
    single.build = [classes](std::mt19937_64&, std::vector<std::vector<PacketSpec>>& traffic) {
        const int lengths[] = {64, 65, 124, 2000, 96, 127};
        for (int length : lengths) {
            PacketSpec spec = unicast(5, 0, length);
            spec.gap = 200;
            traffic[0].push_back(spec);
            spec = multicast(7, group_class(7, classes), length);
            spec.gap = 200;
            traffic[0].push_back(spec);
        }
    };
    scenarios.push_back(single);

    // One bank, both packers, every cycle
    for (int bank = 0; bank < 3; ++bank) {
        Scenario scenario;
        scenario.name = "one_bank_" + std::to_string(bank);
        scenario.description = "unicast and multicast entries all in bank " + std::to_string(bank);
        scenario.settings.flush_settings = true;
        scenario.settings.flush_age = 2;
        scenario.settings.flush_level = 128;
        scenario.settings.flush_gap = 4;
        scenario.build = [bank, classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
            std::vector<int> groups = groups_in_bank(bank, 12, 0);
            auto cards = unicast_in_bank(bank, 12, classes);
            for (int port = 0; port < 6; ++port) {
                for (int index = 0; index < 350 * scale; ++index) {
                    int length = random() % 40 == 0 ? 64 + int(random() % 1937) : short_length(random);
                    if ((port + index) % 2 == 0) {
                        int group = groups[random() % groups.size()];
                        traffic[port].push_back(multicast(group, group_class(group, classes), length));
                    } else {
                        auto queue = cards[random() % cards.size()];
                        traffic[port].push_back(unicast(queue.first, queue.second, length));
                    }
                }
            }
        };
        scenarios.push_back(scenario);
    }

    // One bank, both packers, every cycle, the unicast side on the last class only
    for (int bank = 0; classes > 2 && bank < 3; ++bank) {
        Scenario scenario;
        scenario.name = "last_class_bank_" + std::to_string(bank);
        scenario.description = "multicast entries and class " + std::to_string(classes - 1) +
                               " unicast queues all in bank " + std::to_string(bank);
        scenario.settings.flush_settings = true;
        scenario.settings.flush_age = 2;
        scenario.settings.flush_level = 128;
        scenario.settings.flush_gap = 4;
        scenario.build = [bank, classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
            std::vector<int> groups = groups_in_bank(bank, 12, 0);
            std::vector<int> cards;
            for (int card = 0; card < 64; ++card)
                if ((1024 + 64 * (classes - 1) + card) % 3 == bank) cards.push_back(card);
            for (int port = 0; port < 6; ++port) {
                for (int index = 0; index < 350 * scale; ++index) {
                    int length = random() % 40 == 0 ? 64 + int(random() % 1937) : short_length(random);
                    if ((port + index) % 2 == 0) {
                        int group = groups[random() % groups.size()];
                        traffic[port].push_back(multicast(group, group_class(group, classes), length));
                    } else {
                        traffic[port].push_back(unicast(cards[random() % cards.size()], classes - 1, length));
                    }
                }
            }
        };
        scenarios.push_back(scenario);
    }

    // Alternating entries
    Scenario alternating_groups;
    alternating_groups.name = "alternating_groups";
    alternating_groups.description = "multicast groups 5, 6, 5, 6 back to back";
    alternating_groups.build = [classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        for (int index = 0; index < 200 * scale; ++index)
            for (int port = 0; port < 6; ++port) {
                int group = (port + index) % 2 ? 6 : 5;
                traffic[port].push_back(multicast(group, group_class(group, classes), short_length(random)));
            }
    };
    scenarios.push_back(alternating_groups);

    Scenario alternating_cards;
    alternating_cards.name = "alternating_cards";
    alternating_cards.description = "unicast entries 1029, 1030, 1029 back to back";
    alternating_cards.build = [scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        for (int index = 0; index < 200 * scale; ++index)
            for (int port = 0; port < 6; ++port) traffic[port].push_back(unicast((port + index) % 2 ? 6 : 5, 0, short_length(random)));
    };
    scenarios.push_back(alternating_cards);

    Scenario alternating_both;
    alternating_both.name = "alternating_both";
    alternating_both.description = "groups 5, 6 and entries 1029, 1030 at once, group 6 and 1029 sharing bank 0";
    alternating_both.build = [classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        for (int index = 0; index < 200 * scale; ++index)
            for (int port = 0; port < 6; ++port) {
                int which = (port / 2 + index) % 2;
                if (port % 2) traffic[port].push_back(multicast(5 + which, group_class(5 + which, classes), 64 + int(random() % 4)));
                else traffic[port].push_back(unicast(5 + which, 0, 64 + int(random() % 4)));
            }
    };
    scenarios.push_back(alternating_both);

    // Both packers finishing together
    Scenario same_finish;
    same_finish.name = "same_finish";
    same_finish.description = "equal 64-byte unicast and multicast packets on bank 0 so both packers finish in step";
    same_finish.build = [classes, scale](std::mt19937_64&, std::vector<std::vector<PacketSpec>>& traffic) {
        std::vector<int> groups = groups_in_bank(0, 4, 0);
        auto cards = unicast_in_bank(0, 4, classes);
        for (int index = 0; index < 300 * scale; ++index)
            for (int port = 0; port < 6; ++port) {
                if (port % 2) {
                    int group = groups[(index + port) % 4];
                    traffic[port].push_back(multicast(group, group_class(group, classes), 64));
                } else {
                    auto queue = cards[(index + port) % 4];
                    traffic[port].push_back(unicast(queue.first, queue.second, 64));
                }
            }
    };
    scenarios.push_back(same_finish);

    // Write buffer full: short packets and back-to-back flushes on one bank
    Scenario write_buffer;
    write_buffer.name = "flush_storm";
    write_buffer.description = "many bank-1 entries with residue and flushes as fast as the settings allow, WRITE_STALL read out";
    write_buffer.settings.flush_settings = true;
    write_buffer.settings.flush_age = 1;
    write_buffer.settings.flush_level = 511;
    write_buffer.settings.flush_gap = 1;
    write_buffer.settings.ready_rate = 0.95;
    write_buffer.settings.drain_rate = 0.9;
    write_buffer.build = [classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        std::vector<int> groups = groups_in_bank(1, 60, 0);
        auto cards = unicast_in_bank(1, 40, classes);
        for (int index = 0; index < 300 * scale; ++index)
            for (int port = 0; port < 6; ++port) {
                int length = 64 + int(random() % 8);
                if ((port + index) % 2) {
                    int group = groups[random() % groups.size()];
                    traffic[port].push_back(multicast(group, group_class(group, classes), length));
                } else {
                    auto queue = cards[random() % cards.size()];
                    traffic[port].push_back(unicast(queue.first, queue.second, length));
                }
            }
    };
    scenarios.push_back(write_buffer);

    // Flushes racing packets on the same entries
    Scenario flush_race;
    flush_race.name = "flush_race";
    flush_race.description = "two groups and two unicast queues in bank 2, gaps around the flush age";
    flush_race.settings.flush_settings = true;
    flush_race.settings.flush_age = 1;
    flush_race.settings.flush_level = 511;
    flush_race.settings.flush_gap = 1;
    flush_race.build = [classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        std::vector<int> groups = groups_in_bank(2, 2, 0);
        auto cards = unicast_in_bank(2, 2, classes);
        for (int index = 0; index < 150 * scale; ++index)
            for (int port = 0; port < 6; ++port) {
                PacketSpec spec;
                if (port < 3) {
                    int group = groups[random() % 2];
                    spec = multicast(group, group_class(group, classes), short_length(random));
                } else {
                    auto queue = cards[random() % 2];
                    spec = unicast(queue.first, queue.second, short_length(random));
                }
                spec.gap = int(random() % 120);
                traffic[port].push_back(spec);
            }
    };
    scenarios.push_back(flush_race);

    // Flushes racing packets under the reset flush settings, with idle spells as long as the flush age
    Scenario flush_race_idle;
    flush_race_idle.name = "flush_race_idle";
    flush_race_idle.description = "flush_race entries with idle spells around the reset flush age of 100 us";
    flush_race_idle.build = [classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        std::vector<int> groups = groups_in_bank(2, 2, 0);
        auto cards = unicast_in_bank(2, 2, classes);
        for (int index = 0; index < 60 * scale; ++index) {
            int spell = index % 3 == 0 ? 3000 + int(random() % 5000) : 0;
            for (int port = 0; port < 6; ++port) {
                PacketSpec spec;
                if (port < 3) {
                    int group = groups[random() % 2];
                    spec = multicast(group, group_class(group, classes), short_length(random));
                } else {
                    auto queue = cards[random() % 2];
                    spec = unicast(queue.first, queue.second, short_length(random));
                }
                spec.gap = spell + int(random() % 50);
                traffic[port].push_back(spec);
            }
        }
    };
    scenarios.push_back(flush_race_idle);

    // The last rows of every bank
    Scenario highest;
    highest.name = "highest_entries";
    highest.description = "groups 1021 to 1023 and the unicast queues of the last class, cards 61 to 63";
    highest.build = [classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        for (int index = 0; index < 100 * scale; ++index)
            for (int port = 0; port < 6; ++port) {
                int which = int(random() % 3);
                if (port % 2) traffic[port].push_back(multicast(1021 + which, group_class(1021 + which, classes), short_length(random)));
                else traffic[port].push_back(unicast(61 + which, classes - 1, short_length(random)));
            }
    };
    scenarios.push_back(highest);

    // Heavy backpressure with misses mixed in
    Scenario backpressure;
    backpressure.name = "backpressure";
    backpressure.description = "one bank under cell_ready low 80% of cycles, with lookup misses and waits";
    backpressure.settings.ready_rate = 0.2;
    backpressure.settings.drain_rate = 0.3;
    backpressure.settings.grant_rate = 0.6;
    backpressure.build = [classes, scale](std::mt19937_64& random, std::vector<std::vector<PacketSpec>>& traffic) {
        std::vector<int> groups = groups_in_bank(0, 6, 300);
        auto cards = unicast_in_bank(0, 6, classes);
        for (int index = 0; index < 100 * scale; ++index)
            for (int port = 0; port < 6; ++port) {
                PacketSpec spec;
                if (random() % 10 == 0) {
                    spec.miss = true;
                    spec.length = short_length(random);
                } else if (random() % 2) {
                    int group = groups[random() % groups.size()];
                    spec = multicast(group, group_class(group, classes), random() % 8 ? short_length(random) : 2000);
                } else {
                    auto queue = cards[random() % cards.size()];
                    spec = unicast(queue.first, queue.second, random() % 8 ? short_length(random) : 2000);
                }
                traffic[port].push_back(spec);
            }
    };
    scenarios.push_back(backpressure);

    return scenarios;
}

// Counterexample replay
// The cases name packer requests cycle by cycle. Through the segmenter's ports a request can
// only be offered as a packet at a port, so unicast requests go to port 0 and multicast
// requests to port 1 with the case's spacing as the gap, and a flush request turns on the
// fastest flush settings so that the scanner issues flushes on the same entries.

struct Counterexample {
    std::string name;
    bool flushes = false;
    std::vector<std::pair<int, PacketSpec>> packets;
    std::vector<int> flushed_entries;
    std::set<int> packet_entries;
};

std::string counterexample_problem;

bool parse_request(const std::string& text, int classes, bool is_multicast, PacketSpec& spec, bool& flush,
                   int& entry_out) {
    flush = false;
    if (text == "-") return false;
    size_t colon = text.find(':');
    if (colon == std::string::npos) throw std::runtime_error("bad request '" + text + "'");
    int entry = std::stoi(text.substr(0, colon));
    std::string size = text.substr(colon + 1);
    if (entry < 0 || entry >= 1024 + 64 * classes || (entry < 1024) != is_multicast)
        throw std::runtime_error("entry out of range or on the wrong packer in '" + text + "'");
    entry_out = entry;
    if (size == "flush") {
        flush = true;
        return false;
    }
    int length = std::stoi(size);
    if (is_multicast) spec = multicast(entry, group_class(entry, classes), length);
    else spec = unicast((entry - 1024) % 64, (entry - 1024) / 64, length);
    return true;
}

std::vector<Scenario> load_counterexamples(const std::string& path, int classes) {
    std::vector<Scenario> scenarios;
    std::ifstream file(path);
    if (!file) {
        counterexample_problem = path + " missing";
        return scenarios;
    }
    std::vector<Counterexample> examples;
    std::string line;
    int number = 0;
    bool open = false;
    int last_cycle[2] = {0, 0};
    try {
        while (std::getline(file, line)) {
            ++number;
            size_t hash = line.find('#');
            if (hash != std::string::npos) line.resize(hash);
            std::istringstream fields(line);
            std::string first;
            if (!(fields >> first)) continue;
            if (first == "case") {
                Counterexample example;
                fields >> example.name;
                examples.push_back(example);
                open = true;
                last_cycle[0] = last_cycle[1] = 0;
                continue;
            }
            if (first == "end") {
                open = false;
                continue;
            }
            if (!open) throw std::runtime_error("request outside a case");
            int cycle = std::stoi(first);
            std::string requests[2];
            if (!(fields >> requests[0] >> requests[1])) throw std::runtime_error("expected two requests");
            for (int side = 0; side < 2; ++side) {
                PacketSpec spec;
                bool flush = false;
                int entry = -1;
                if (parse_request(requests[side], classes, side == 1, spec, flush, entry)) {
                    spec.gap = std::max(0, cycle - last_cycle[side]);
                    last_cycle[side] = cycle;
                    examples.back().packets.push_back({side, spec});
                    examples.back().packet_entries.insert(entry);
                }
                if (flush && !examples.back().packet_entries.count(entry))
                    examples.back().flushed_entries.push_back(entry);
                examples.back().flushes |= flush;
            }
        }
    } catch (const std::exception& problem) {
        counterexample_problem = path + ":" + std::to_string(number) + ": " + problem.what();
        return {};
    }
    if (open) {
        counterexample_problem = path + ": last case has no end";
        return {};
    }
    for (const Counterexample& example : examples) {
        Scenario scenario;
        scenario.name = "counterexample_" + example.name;
        scenario.description = "replay of " + example.name + (example.flushes ? " with scanner flushes" : "");
        scenario.settings.ready_rate = 1.0;
        scenario.settings.grant_rate = 1.0;
        if (example.flushes) {
            scenario.settings.flush_settings = true;
            scenario.settings.flush_age = 1;
            scenario.settings.flush_level = 511;
            scenario.settings.flush_gap = 1;
        }
        // Give a flushed entry residue first, because a flush of an empty entry emits nothing
        auto packets = example.packets;
        std::set<int> seeded;
        for (int entry : example.flushed_entries) {
            if (!seeded.insert(entry).second) continue;
            bool is_multicast = entry < 1024;
            PacketSpec spec = is_multicast ? multicast(entry, group_class(entry, classes), 65)
                                           : unicast((entry - 1024) % 64, (entry - 1024) / 64, 65);
            packets.insert(packets.begin(), {is_multicast ? 1 : 0, spec});
        }
        scenario.build = [packets](std::mt19937_64&, std::vector<std::vector<PacketSpec>>& traffic) {
            for (const auto& item : packets) traffic[item.first].push_back(item.second);
        };
        scenarios.push_back(scenario);
    }
    if (scenarios.empty()) counterexample_problem = path + " holds no counterexample";
    return scenarios;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->commandArgs(argc, argv);
    uint64_t seed = 1;
    int classes = 2;
    int scale = 1;
    std::string only;
    for (int index = 1; index < argc; ++index) {
        std::string argument = argv[index];
        auto value = [&]() { return index + 1 < argc ? std::string(argv[++index]) : std::string(); };
        if (argument == "--seed") seed = std::stoull(value());
        else if (argument == "--classes") classes = std::stoi(value());
        else if (argument == "--scale") scale = std::stoi(value());
        else if (argument == "--only") only = value();
        else if (argument == "--build") build_dir = value();
        else if (argument == "--root") root_dir = value();
        else if (argument == "--python") python = value();
    }

    // Send the design's own messages to a log so that collisions can be counted per test
    std::fflush(stdout);
    console = fdopen(dup(1), "w");
    std::string log_path = build_dir + "/design.log";
    int log = open(log_path.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
    if (log < 0) {
        say("cannot open %s\n", log_path.c_str());
        return 2;
    }
    dup2(log, 1);

    load_registers(build_dir + "/registers.txt");
    if (!register_problem.empty()) say("register map: %s\n", register_problem.c_str());
    for (const auto& item : registers) say("register %s at 0x%03x\n", item.first.c_str(), item.second);

    std::vector<Scenario> scenarios = make_scenarios(classes, scale);
    auto replays = load_counterexamples(root_dir + "/tests/cases/residue_counterexamples.txt", classes);
    scenarios.insert(scenarios.end(), replays.begin(), replays.end());

    int passed = 0;
    int failed = 0;
    std::vector<std::string> failures;
    if (!counterexample_problem.empty()) {
        say("test counterexamples: FAIL, %s\n", counterexample_problem.c_str());
        ++failed;
        failures.push_back("counterexamples");
    }
    for (size_t index = 0; index < scenarios.size(); ++index) {
        const Scenario& scenario = scenarios[index];
        if (!only.empty() && scenario.name.find(only) == std::string::npos) continue;
        std::fflush(stdout);
        off_t log_start = lseek(log, 0, SEEK_END);
        bool ok;
        {
            Bench bench(context.get(), scenario, seed * 1000 + index, classes);
            ok = bench.run();
        }

        // Count the memory collisions the design reported during the test
        std::fflush(stdout);
        std::ifstream messages(log_path);
        messages.seekg(log_start);
        std::string line;
        int collisions = 0;
        while (std::getline(messages, line)) {
            if (line.find("collision") != std::string::npos) {
                if (collisions < 5) say("  design: %s\n", line.c_str());
                ++collisions;
            }
        }
        if (collisions) {
            say("  FAIL: %d block RAM read-write collisions\n", collisions);
            ok = false;
        }
        say("test %s: %s\n", scenario.name.c_str(), ok ? "pass" : "FAIL");
        if (ok) ++passed;
        else {
            ++failed;
            failures.push_back(scenario.name);
        }
    }
    for (const std::string& name : failures) say("failed: %s\n", name.c_str());
    say("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
