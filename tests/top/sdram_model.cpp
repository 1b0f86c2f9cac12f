#include "sdram_model.hpp"

#include <cmath>
#include <cstdio>

static uint32_t lanes_to_bits(uint32_t lanes)
{
    uint32_t bits = 0;
    for (int lane = 0; lane < 4; lane++)
        if (lanes & (1u << lane))
            bits |= 0xFFu << (8 * lane);
    return bits;
}

static uint32_t mix(uint64_t value)
{
    value ^= value >> 33;
    value *= 0xFF51AFD7ED558CCDull;
    value ^= value >> 33;
    value *= 0xC4CEB9FE1A85EC53ull;
    value ^= value >> 33;
    return uint32_t(value);
}

SdramModel::SdramModel(uint32_t seed) : seed_(seed), rows_(size_t(banks) * rows) {}

void SdramModel::fail(const std::string& message)
{
    char prefix[96];
    std::snprintf(prefix, sizeof prefix, "sdram at %.3f us (mem edge %lld): ", time_ps_ * 1e-6, (long long)edge_);
    if (errors_.size() < 200)
        errors_.push_back(prefix + message);
}

uint32_t SdramModel::fill(int bank, int row, int column) const
{
    return mix((uint64_t(seed_) << 32) ^ (uint64_t(bank) << 24) ^ (uint64_t(row) << 10) ^ uint64_t(column));
}

uint32_t* SdramModel::word(int bank, int row, int column, bool create)
{
    auto& slot = rows_[size_t(bank) * rows + size_t(row)];
    if (!slot) {
        if (!create)
            return nullptr;
        slot.reset(new std::array<uint32_t, columns>);
        for (int c = 0; c < columns; c++)
            (*slot)[size_t(c)] = fill(bank, row, c);
    }
    return &(*slot)[size_t(column)];
}

uint32_t SdramModel::peek(uint32_t address) const
{
    int row = int((address >> 14) & 0x1FFF);
    int bank = int((address >> 12) & 3);
    int column = int((address >> 2) & 0x3FF);
    const auto& slot = rows_[size_t(bank) * rows + size_t(row)];
    return slot ? (*slot)[size_t(column)] : fill(bank, row, column);
}

void SdramModel::poke(uint32_t address, uint32_t value)
{
    int row = int((address >> 14) & 0x1FFF);
    int bank = int((address >> 12) & 3);
    int column = int((address >> 2) & 0x3FF);
    *word(bank, row, column, true) = value;
}

int SdramModel::burst_column(int start, int index, int length) const
{
    if (length >= columns)
        return (start + index) % columns;
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
}

void SdramModel::check_since(int64_t since, int cycles, const char* rule, const char* command, const char* earlier)
{
    if (edge_ - since < cycles) {
        char message[160];
        std::snprintf(message, sizeof message, "%s %d cycles after %s, %s needs %d", command, int(edge_ - since),
                      earlier, rule, cycles);
        fail(message);
    }
}

bool SdramModel::all_idle(const char* command)
{
    bool idle = true;
    for (int b = 0; b < banks; b++) {
        if (bank_[size_t(b)].active) {
            fail(std::string(command) + " with bank " + std::to_string(b) + " active");
            idle = false;
        } else {
            check_since(bank_[size_t(b)].precharge_edge, timing_.rp, "tRP", command, "PRECHARGE");
        }
    }
    return idle;
}

void SdramModel::cut_reads(int64_t from_valid_edge)
{
    read_words_.erase(read_words_.lower_bound(from_valid_edge), read_words_.end());
}

void SdramModel::rising_edge(const SdramPins& pins, double time_ps)
{
    edge_++;
    time_ps_ = time_ps;

    // bus contention
    auto busy = busy_bytes_.find(edge_);
    if (busy != busy_bytes_.end()) {
        if (pins.dq_oe & lanes_to_bits(busy->second)) {
            char message[128];
            std::snprintf(message, sizeof message, "DQ driven by the FPGA (oe 0x%08x) while the SDRAM drives read data",
                          pins.dq_oe);
            fail(message);
        }
        busy_bytes_.erase(busy_bytes_.begin(), std::next(busy));
    }

    decode(pins, time_ps);

    // write data
    if (write_.active) {
        int64_t index = edge_ - write_.start_edge;
        if (index >= write_.length) {
            write_.active = false;
        } else {
            uint32_t keep = lanes_to_bits(pins.dqm & 0xF);
            uint32_t written = ~keep;
            if ((pins.dq_oe & written) != written) {
                char message[128];
                std::snprintf(message, sizeof message, "write data not driven (oe 0x%08x, dqm 0x%x)", pins.dq_oe, pins.dqm);
                fail(message);
            }
            int column = burst_column(write_.column, int(index), write_.length);
            uint32_t* cell = word(write_.bank, write_.row, column, true);
            *cell = (*cell & keep) | (pins.dq_out & written);
            if (written)
                bank_[size_t(write_.bank)].last_write_edge = edge_;
            else
                counts_.masked_write_words++;
            counts_.write_words++;
            if (index + 1 == write_.length)
                write_.active = false;
        }
    }

    // read masks act two cycles ahead
    auto masked = read_words_.find(edge_ + 2);
    if (masked != read_words_.end())
        masked->second.mask_bytes = pins.dqm & 0xF;

    // read data for the FPGA's capture at the next edge
    auto current = read_words_.find(edge_);
    dq_in_ = mix(uint64_t(edge_) * 0x9E3779B97F4A7C15ull);
    if (current != read_words_.end()) {
        const ReadWord& read = current->second;
        uint32_t* cell = word(read.bank, read.row, read.column, false);
        uint32_t value = cell ? *cell : fill(read.bank, read.row, read.column);
        uint32_t driven = ~lanes_to_bits(read.mask_bytes);
        dq_in_ = (value & driven) | (dq_in_ & ~driven);
        busy_bytes_[edge_ + 1] |= ~read.mask_bytes & 0xF;
        counts_.read_words++;
        read_words_.erase(read_words_.begin(), std::next(current));
    }
    auto next = read_words_.find(edge_ + 1);
    if (next != read_words_.end())
        busy_bytes_[edge_ + 1] |= ~next->second.mask_bytes & 0xF;

    // refresh interval
    if (state_ == State::ready) {
        int64_t due = int64_t(std::floor((time_ps - ready_ps_) / timing_.refresh_interval_ps));
        int64_t owed = due - int64_t(refreshes_since_ready_);
        if (owed > counts_.most_refreshes_owed)
            counts_.most_refreshes_owed = int(owed);
        if (owed > timing_.postponed_refresh_limit) {
            fail("refresh overdue: " + std::to_string(owed) + " intervals without refresh, at most " +
                 std::to_string(timing_.postponed_refresh_limit) + " may be postponed");
            refreshes_since_ready_ = uint64_t(due);
        }
    }
}

void SdramModel::decode(const SdramPins& pins, double time_ps)
{
    if (!pins.cke) {
        if (state_ == State::ready)
            fail("CKE low after initialization, power-down and self refresh are not modelled");
        return;
    }
    if (pins.cs_n)
        return;

    int code = (pins.ras_n ? 4 : 0) | (pins.cas_n ? 2 : 0) | (pins.we_n ? 1 : 0);
    if (code == 7)
        return;

    static const char* names[8] = {"LOAD MODE REGISTER", "AUTO REFRESH", "PRECHARGE", "ACTIVE",
                                   "WRITE", "READ", "BURST TERMINATE", "NOP"};
    const char* name = names[code];

    if (time_ps < timing_.power_up_wait_ps) {
        char message[160];
        std::snprintf(message, sizeof message, "%s during the power-up wait (%.1f us of %.0f us)", name,
                      time_ps * 1e-6, timing_.power_up_wait_ps * 1e-6);
        fail(message);
        return;
    }

    check_since(refresh_edge_, timing_.rfc, "tRFC", name, "AUTO REFRESH");
    check_since(mode_edge_, timing_.mrd, "tMRD", name, "LOAD MODE REGISTER");

    if (state_ == State::power_up && code != 2) {
        fail(std::string(name) + " before the PRECHARGE ALL of the initialization sequence");
        return;
    }
    if (state_ != State::ready && (code == 3 || code == 4 || code == 5 || code == 6)) {
        fail(std::string(name) + " before initialization is complete (two AUTO REFRESH and LOAD MODE REGISTER)");
        return;
    }

    switch (code) {
    case 0: command_mode(pins); break;
    case 1: command_refresh(time_ps); break;
    case 2: command_precharge(pins); break;
    case 3: command_activate(pins); break;
    case 4: command_write(pins); break;
    case 5: command_read(pins); break;
    case 6:
        cut_reads(edge_ + timing_.cas_latency);
        write_.active = false;
        break;
    }

    if (state_ == State::precharged && init_refreshes_ >= 2 && mode_loaded_) {
        state_ = State::ready;
        ready_ps_ = time_ps;
        refreshes_since_ready_ = 0;
    }
}

void SdramModel::command_activate(const SdramPins& pins)
{
    Bank& bank = bank_[pins.ba & 3];
    counts_.activates++;
    if (bank.active) {
        fail("ACTIVE to bank " + std::to_string(pins.ba & 3) + " which already has row " +
             std::to_string(bank.row) + " open");
        return;
    }
    check_since(bank.precharge_edge, timing_.rp, "tRP", "ACTIVE", "PRECHARGE");
    check_since(bank.activate_edge, timing_.rc, "tRC", "ACTIVE", "ACTIVE");
    bank.active = true;
    bank.row = int(pins.a & 0x1FFF);
    bank.activate_edge = edge_;
}

void SdramModel::command_read(const SdramPins& pins)
{
    int index = int(pins.ba & 3);
    Bank& bank = bank_[size_t(index)];
    counts_.reads++;
    if (!bank.active) {
        fail("READ to idle bank " + std::to_string(index));
        return;
    }
    check_since(bank.activate_edge, timing_.rcd, "tRCD", "READ", "ACTIVE");
    if (pins.a & 0x400)
        fail("READ with auto precharge is not modelled");

    int column = int(pins.a & 0x3FF);
    // the model schedules by the edge before the fpga capture, one edge after the command is seen
    int64_t first = edge_ + timing_.capture_edge - 2;
    cut_reads(edge_ + timing_.cas_latency);
    write_.active = false;
    for (int i = 0; i < burst_length_; i++)
        read_words_[first + i] = ReadWord{index, bank.row, burst_column(column, i, burst_length_), 0};
}

void SdramModel::command_write(const SdramPins& pins)
{
    int index = int(pins.ba & 3);
    Bank& bank = bank_[size_t(index)];
    counts_.writes++;
    if (!bank.active) {
        fail("WRITE to idle bank " + std::to_string(index));
        return;
    }
    check_since(bank.activate_edge, timing_.rcd, "tRCD", "WRITE", "ACTIVE");
    if (pins.a & 0x400)
        fail("WRITE with auto precharge is not modelled");

    cut_reads(edge_);
    write_.active = true;
    write_.bank = index;
    write_.row = bank.row;
    write_.column = int(pins.a & 0x3FF);
    write_.length = single_write_ ? 1 : burst_length_;
    write_.start_edge = edge_;
}

void SdramModel::command_precharge(const SdramPins& pins)
{
    counts_.precharges++;
    bool all = pins.a & 0x400;
    if (state_ == State::power_up) {
        if (!all) {
            fail("the initialization sequence must start with PRECHARGE ALL");
            return;
        }
        state_ = State::precharged;
    }

    for (int b = 0; b < banks; b++) {
        if (!all && b != int(pins.ba & 3))
            continue;
        Bank& bank = bank_[size_t(b)];
        if (bank.active) {
            check_since(bank.activate_edge, timing_.ras, "tRAS", "PRECHARGE", "ACTIVE");
            check_since(bank.last_write_edge, timing_.wr, "tWR", "PRECHARGE", "the last write data");
            if (write_.active && write_.bank == b)
                write_.active = false;
            // a precharge ends only its own bank's burst, cas latency later
            for (auto word = read_words_.lower_bound(edge_ + timing_.cas_latency); word != read_words_.end();) {
                if (word->second.bank == b)
                    word = read_words_.erase(word);
                else
                    ++word;
            }
            bank.active = false;
            bank.precharge_edge = edge_;
        }
    }
}

void SdramModel::command_refresh(double)
{
    counts_.refreshes++;
    all_idle("AUTO REFRESH");
    refresh_edge_ = edge_;
    if (state_ == State::ready)
        refreshes_since_ready_++;
    else
        init_refreshes_++;
}

void SdramModel::command_mode(const SdramPins& pins)
{
    counts_.mode_loads++;
    all_idle("LOAD MODE REGISTER");
    if (!read_words_.empty() || write_.active)
        fail("LOAD MODE REGISTER during a burst");

    uint32_t a = pins.a;
    char message[160];
    if (pins.ba != 0 || (a >> 10) != 0 || ((a >> 7) & 3) != 0) {
        std::snprintf(message, sizeof message, "LOAD MODE REGISTER with reserved bits set (ba %u, a 0x%04x)", pins.ba, a);
        fail(message);
    }
    int cas = int((a >> 4) & 7);
    if (cas != timing_.cas_latency)
        fail("mode register CAS latency " + std::to_string(cas) + ", the board needs 3");
    if (a & 8)
        fail("interleaved burst type is not modelled");
    switch (a & 7) {
    case 0: burst_length_ = 1; break;
    case 1: burst_length_ = 2; break;
    case 2: burst_length_ = 4; break;
    case 3: burst_length_ = 8; break;
    case 7: burst_length_ = columns; break;
    default: fail("reserved burst length code " + std::to_string(a & 7)); break;
    }
    single_write_ = a & 0x200;
    mode_edge_ = edge_;
    mode_loaded_ = true;
}
