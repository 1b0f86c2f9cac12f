#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <vector>

struct UsbPins {
    uint8_t d_out = 0;
    bool d_oe = false;
    bool rd_n = true;
    bool wr_n = true;
    bool oe_n = true;
};

// FT232H-class synchronous FIFO as seen from the FPGA pins
class UsbFifoDevice {
public:
    UsbFifoDevice(uint32_t seed, double stall_share) : random_(seed), stall_share_(stall_share) {}

    // pins as the FPGA held them just before this rising edge of CLKOUT
    void rising_edge(const UsbPins& pins);

    // the device outputs for the interval after the edge, given the FPGA outputs after it
    void after_edge(const UsbPins& pins);

    uint8_t d_in() const { return d_in_; }
    bool rxf_n() const { return rxf_n_; }
    bool txe_n() const { return txe_n_; }

    // host side
    void send(const std::vector<uint8_t>& bytes) { to_fpga_.insert(to_fpga_.end(), bytes.begin(), bytes.end()); }
    std::deque<uint8_t>& received() { return from_fpga_; }
    size_t pending() const { return to_fpga_.size(); }
    void set_stall_share(double share) { stall_share_ = share; }

    // TXE_N from a fixed rule instead of the stall runs: high on independent
    // edges with the given share, or on every other edge
    enum class Refusal { runs, single_edges, alternate_edges };
    void set_refusal(Refusal kind, double share = 0.0)
    {
        refusal_ = kind;
        refusal_share_ = share;
    }
    uint64_t refused_bytes() const { return refused_bytes_; }
    // RXF_N stays high while held, whatever is queued
    void hold_receive(bool hold) { hold_receive_ = hold; }

    const std::vector<std::string>& errors() const { return errors_; }
    uint64_t bytes_in() const { return bytes_in_; }
    uint64_t bytes_out() const { return bytes_out_; }

private:
    bool stall(int& left);
    void fail(const std::string& message);

    std::mt19937 random_;
    double stall_share_;
    int receive_stall_ = 0;
    int transmit_stall_ = 0;
    Refusal refusal_ = Refusal::runs;
    double refusal_share_ = 0.0;
    uint64_t refused_bytes_ = 0;
    bool hold_receive_ = false;

    std::deque<uint8_t> to_fpga_;
    std::deque<uint8_t> from_fpga_;
    uint8_t d_in_ = 0;
    bool rxf_n_ = true;
    bool txe_n_ = true;
    uint64_t edge_ = 0;
    uint64_t bytes_in_ = 0;
    uint64_t bytes_out_ = 0;
    std::vector<std::string> errors_;
};
