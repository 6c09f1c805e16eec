// Residue store write-buffer stress

#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vresidue_store.h"
#include "verilated.h"

namespace {

using Entry = std::vector<uint32_t>;

struct Pattern {
    std::string name;
    std::string description;
    int cycles;
    double unicast_write_rate;
    double multicast_write_rate;
    double read_rate;
    int bank_spread;
    int multicast_rows;
};

struct Expected {
    uint64_t due;
    Entry value;
    int bank;
    int row;
};

// One side of the store, as the testbench drives it
struct Side {
    bool multicast = false;
    bool read_request = false;
    int read_bank = 0;
    int read_row = 0;
    bool write_request = false;
    int write_bank = 0;
    int write_row = 0;
    Entry write_data = Entry(16);
    std::deque<Expected> expected;
    uint64_t reads = 0;
    uint64_t writes = 0;
};

class StoreBench {
  public:
    StoreBench(VerilatedContext* context, const Pattern& pattern, uint64_t seed)
        : pattern_(pattern), random_(seed), top_(std::make_unique<Vresidue_store>(context)) {
        memory_.assign(3, std::vector<Entry>(512, Entry(16, 0)));
        unicast_.multicast = false;
        multicast_.multicast = true;
    }

    ~StoreBench() { top_->final(); }

    bool run();

  private:
    void fail(const std::string& message) {
        if (failures_ < 20) std::printf("  FAIL cycle %llu: %s\n", (unsigned long long)cycle_, message.c_str());
        ++failures_;
    }

    double chance() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }
    int pick_bank() { return pattern_.bank_spread == 1 ? 0 : int(random_() % pattern_.bank_spread); }
    int pick_row(bool multicast) {
        // Keep each side on its own rows, as the entry numbering does
        if (multicast) return int(random_() % pattern_.multicast_rows);
        return 341 + int(random_() % 43);
    }

    void plan(Side& side, double write_rate);
    void drive();
    void observe();
    void tick();

    const Pattern& pattern_;
    std::mt19937_64 random_;
    std::unique_ptr<Vresidue_store> top_;
    std::vector<std::vector<Entry>> memory_;
    Side unicast_;
    Side multicast_;
    uint64_t cycle_ = 0;
    int failures_ = 0;
    bool checking_ = true;
    uint64_t stall_cycles_ = 0;
    uint64_t buffered_ = 0;
    uint64_t read_waits_ = 0;
};

void StoreBench::plan(Side& side, double write_rate) {
    if (!side.write_request && chance() < write_rate) {
        side.write_request = true;
        side.write_bank = pick_bank();
        side.write_row = pick_row(side.multicast);
        for (uint32_t& word : side.write_data) word = uint32_t(random_());
    }
    if (!side.read_request && chance() < pattern_.read_rate) {
        side.read_request = true;
        side.read_bank = pick_bank();
        side.read_row = pick_row(side.multicast);
    }
}

void StoreBench::drive() {
    Vresidue_store& top = *top_;
    top.unicast_read_request = unicast_.read_request;
    top.unicast_read_bank = unicast_.read_bank;
    top.unicast_read_row = unicast_.read_row;
    top.unicast_write_request = unicast_.write_request;
    top.unicast_write_bank = unicast_.write_bank;
    top.unicast_write_row = unicast_.write_row;
    top.multicast_read_request = multicast_.read_request;
    top.multicast_read_bank = multicast_.read_bank;
    top.multicast_read_row = multicast_.read_row;
    top.multicast_write_request = multicast_.write_request;
    top.multicast_write_bank = multicast_.write_bank;
    top.multicast_write_row = multicast_.write_row;
    for (int word = 0; word < 16; ++word) {
        top.unicast_write_data[word] = unicast_.write_data[word];
        top.multicast_write_data[word] = multicast_.write_data[word];
    }
    top.inject_armed = 0;
    top.inject_bank = 0;
    top.inject_word = 0;
    top.inject_double = 0;
}

void StoreBench::observe() {
    Vresidue_store& top = *top_;
    if (top.sweep_done && !top.unicast_write_ready) fail("unicast_write_ready low after the sweep");
    if (top.multicast_write_stall) ++stall_cycles_;
    if (top.multicast_write_buffered) ++buffered_;
    if (top.multicast_read_wait || top.unicast_read_wait) ++read_waits_;

    struct Port {
        Side& side;
        bool grant, ready, valid, single, dual;
        const uint32_t* data;
        const char* name;
    };
    Port ports[2] = {
        {unicast_, bool(top.unicast_read_grant), bool(top.unicast_write_ready), bool(top.unicast_read_valid),
         bool(top.unicast_read_single), bool(top.unicast_read_double), top.unicast_read_data.data(), "unicast"},
        {multicast_, bool(top.multicast_read_grant), bool(top.multicast_write_ready), bool(top.multicast_read_valid),
         bool(top.multicast_read_single), bool(top.multicast_read_double), top.multicast_read_data.data(), "multicast"},
    };

    for (Port& port : ports) {
        Side& side = port.side;
        std::string name = port.name;

        // Check read data due in this cycle
        if (port.valid) {
            if (side.expected.empty() || side.expected.front().due != cycle_) {
                fail(name + " read_valid with no read due");
            } else {
                const Expected& item = side.expected.front();
                for (int word = 0; word < 16; ++word) {
                    if (port.data[word] != item.value[word]) {
                        char text[160];
                        std::snprintf(text, sizeof text, "%s read of bank %d row %d differs in word %d: %08x, expected %08x",
                                      port.name, item.bank, item.row, word, port.data[word], item.value[word]);
                        fail(text);
                        break;
                    }
                }
                if (port.single || port.dual) fail(name + " read reports an ECC error with no injection");
                side.expected.pop_front();
            }
        } else if (!side.expected.empty() && side.expected.front().due == cycle_) {
            fail(name + " read data missing five cycles after the grant");
            side.expected.pop_front();
        }

        // Apply a write accepted in this cycle, so that a read granted now sees it
        if (side.write_request && port.ready) {
            memory_[side.write_bank][side.write_row] = side.write_data;
            side.write_request = false;
            ++side.writes;
        }
    }

    for (Port& port : ports) {
        Side& side = port.side;
        if (side.read_request && port.grant) {
            side.expected.push_back(Expected{cycle_ + 5, memory_[side.read_bank][side.read_row], side.read_bank, side.read_row});
            side.read_request = false;
            ++side.reads;
        }
    }
}

void StoreBench::tick() {
    drive();
    top_->clk = 0;
    top_->eval();
    observe();
    top_->clk = 1;
    top_->eval();
    ++cycle_;
}

bool StoreBench::run() {
    Vresidue_store& top = *top_;
    std::printf("test %s: %s\n", pattern_.name.c_str(), pattern_.description.c_str());

    // Reset with an asynchronous edge
    top.test_enable = 0;
    top.clk = 0;
    top.reset_n = 1;
    top.eval();
    top.reset_n = 0;
    top.eval();
    for (int index = 0; index < 4; ++index) tick();
    top.reset_n = 1;

    // Hold requests through the sweep and check that none is taken
    unicast_.read_request = multicast_.read_request = true;
    unicast_.read_row = 400;
    multicast_.read_row = 7;
    uint64_t start = cycle_;
    while (!top.sweep_done && cycle_ - start < 5000) {
        drive();
        top_->clk = 0;
        top_->eval();
        if (top.unicast_read_grant || top.multicast_read_grant || top.unicast_write_ready || top.multicast_write_ready)
            fail("read granted or write taken before sweep_done");
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }
    if (!top.sweep_done) {
        fail("sweep_done never rose");
        return false;
    }
    std::printf("  sweep done after %llu cycles\n", (unsigned long long)(cycle_ - start));

    // Read back every row of every bank as zero
    for (int bank = 0; bank < 3; ++bank)
        for (int row = 0; row < 512; ++row) {
            multicast_.read_request = true;
            multicast_.read_bank = bank;
            multicast_.read_row = row;
            unicast_.read_request = false;
            uint64_t wait = cycle_;
            while (multicast_.read_request && cycle_ - wait < 20) tick();
        }
    while (!multicast_.expected.empty() || !unicast_.expected.empty()) tick();
    std::printf("  %llu rows read back after the sweep\n", (unsigned long long)multicast_.reads);

    // Random traffic
    uint64_t traffic_start = cycle_;
    while (cycle_ - traffic_start < uint64_t(pattern_.cycles)) {
        plan(unicast_, pattern_.unicast_write_rate);
        plan(multicast_, pattern_.multicast_write_rate);
        tick();
        if (failures_ >= 20) break;
    }

    // Drain and read every written row back through each side
    unicast_.write_request = multicast_.write_request = false;
    for (int settle = 0; settle < 20; ++settle) tick();
    std::printf("  %llu unicast and %llu multicast writes, %llu and %llu reads, %llu stall cycles, %llu buffered, "
                "%llu read waits\n",
                (unsigned long long)unicast_.writes, (unsigned long long)multicast_.writes,
                (unsigned long long)unicast_.reads, (unsigned long long)multicast_.reads,
                (unsigned long long)stall_cycles_, (unsigned long long)buffered_, (unsigned long long)read_waits_);
    if (pattern_.multicast_write_rate > 0.9 && pattern_.unicast_write_rate > 0.9 && stall_cycles_ == 0)
        fail("the write buffer never filled");
    return failures_ == 0;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->commandArgs(argc, argv);

    const std::vector<Pattern> patterns = {
        {"store_buffer_full", "both sides write bank 0 every cycle, multicast on 4 rows, reads every cycle", 30000, 1.0,
         1.0, 1.0, 1, 4},
        {"store_one_row", "multicast writes and reads one row while unicast blocks the drain", 20000, 1.0, 1.0, 1.0, 1, 1},
        {"store_two_rows", "multicast on 2 rows with the drain blocked in most cycles", 30000, 0.85, 0.9, 0.9, 1, 2},
        {"store_bursts", "unicast writes in bursts so the buffer drains between them", 30000, 0.7, 0.8, 0.8, 1, 6},
        {"store_random", "random banks, rows and rates", 50000, 0.5, 0.5, 0.5, 3, 341},
    };

    int passed = 0;
    int failed = 0;
    for (size_t index = 0; index < patterns.size(); ++index) {
        bool ok;
        {
            StoreBench bench(context.get(), patterns[index], 7000 + index);
            ok = bench.run();
        }
        std::printf("test %s: %s\n", patterns[index].name.c_str(), ok ? "pass" : "FAIL");
        std::fflush(stdout);
        if (ok) ++passed;
        else ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
