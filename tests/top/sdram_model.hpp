#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

struct SdramPins {
    bool cke = false;
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    uint32_t ba = 0;
    uint32_t a = 0;
    uint32_t dqm = 0;
    uint32_t dq_out = 0;
    uint32_t dq_oe = 0;
};

// two x16 devices side by side, seen as one x32 device with four byte masks
class SdramModel {
public:
    static constexpr int banks = 4;
    static constexpr int rows = 8192;
    static constexpr int columns = 1024;
    static constexpr uint32_t bytes = 128u << 20;

    struct Timing {
        int rcd = 3;
        int rp = 3;
        int ras = 6;
        int rc = 9;
        int rfc = 9;
        int wr = 2;
        int mrd = 2;
        int cas_latency = 3;
        int capture_edge = 5;
        double refresh_interval_ps = 64e9 / 8192;
        int postponed_refresh_limit = 8;
        double power_up_wait_ps = 100e6;
    };

    explicit SdramModel(uint32_t seed = 1);

    Timing& timing() { return timing_; }

    // pins as the FPGA held them just before this rising edge of clk_mem
    void rising_edge(const SdramPins& pins, double time_ps);

    // value for sdram_dq_in in the interval that follows the last rising edge
    uint32_t dq_in() const { return dq_in_; }

    // backdoor by byte address (row in bits 26:14, bank in 13:12, column in 11:2)
    uint32_t peek(uint32_t address) const;
    void poke(uint32_t address, uint32_t value);

    const std::vector<std::string>& errors() const { return errors_; }
    bool initialized() const { return state_ == State::ready; }
    uint64_t edge() const { return edge_; }

    struct Counts {
        uint64_t activates = 0, reads = 0, writes = 0, precharges = 0, refreshes = 0, mode_loads = 0;
        uint64_t read_words = 0, write_words = 0, masked_write_words = 0;
        int most_refreshes_owed = 0;
    };
    const Counts& counts() const { return counts_; }

private:
    enum class State { power_up, precharged, ready };

    struct Bank {
        bool active = false;
        int row = 0;
        int64_t activate_edge = -1000;
        int64_t precharge_edge = -1000;
        int64_t last_write_edge = -1000;
    };

    struct ReadWord {
        int bank, row, column;
        uint32_t mask_bytes = 0;
    };

    struct WriteBurst {
        bool active = false;
        int bank = 0, row = 0, column = 0, length = 0, index = 0;
        int64_t start_edge = 0;
    };

    void fail(const std::string& message);
    void decode(const SdramPins& pins, double time_ps);
    void check_since(int64_t since, int cycles, const char* rule, const char* command, const char* earlier);
    void command_activate(const SdramPins& pins);
    void command_read(const SdramPins& pins);
    void command_write(const SdramPins& pins);
    void command_precharge(const SdramPins& pins);
    void command_refresh(double time_ps);
    void command_mode(const SdramPins& pins);
    void cut_reads(int64_t from_valid_edge);
    bool all_idle(const char* command);
    int burst_column(int start, int index, int length) const;
    uint32_t* word(int bank, int row, int column, bool create);
    uint32_t fill(int bank, int row, int column) const;

    Timing timing_;
    uint32_t seed_;
    State state_ = State::power_up;
    int64_t edge_ = 0;
    double time_ps_ = 0;

    std::array<Bank, banks> bank_;
    int64_t refresh_edge_ = -1000;
    int64_t mode_edge_ = -1000;
    int init_refreshes_ = 0;
    bool mode_loaded_ = false;
    int burst_length_ = 1;
    bool single_write_ = false;
    double ready_ps_ = 0;
    uint64_t refreshes_since_ready_ = 0;

    std::map<int64_t, ReadWord> read_words_;
    std::map<int64_t, uint32_t> busy_bytes_;
    WriteBurst write_;
    uint32_t dq_in_ = 0;

    std::vector<std::unique_ptr<std::array<uint32_t, columns>>> rows_;
    std::vector<std::string> errors_;
    Counts counts_;
};
