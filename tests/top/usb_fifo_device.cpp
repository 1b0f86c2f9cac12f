#include "usb_fifo_device.hpp"

void UsbFifoDevice::fail(const std::string& message)
{
    if (errors_.size() < 100)
        errors_.push_back("usb at clkout edge " + std::to_string(edge_) + ": " + message);
}

// stalls come in runs of 1 to 40 edges
bool UsbFifoDevice::stall(int& left)
{
    if (stall_share_ <= 0)
        return false;
    if (left > 0) {
        left--;
        return true;
    }
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    if (chance(random_) < stall_share_ / 20.0) {
        left = int(random_() % 40);
        return true;
    }
    return false;
}

void UsbFifoDevice::rising_edge(const UsbPins& pins)
{
    edge_++;

    if (pins.d_oe && !pins.oe_n)
        fail("FPGA drives D while OE_N is low");

    if (!rxf_n_ && !pins.oe_n && !pins.rd_n) {
        if (to_fpga_.empty()) {
            fail("byte read with nothing queued");
        } else {
            to_fpga_.pop_front();
            bytes_in_++;
        }
    }

    if (!txe_n_ && !pins.wr_n) {
        if (!pins.d_oe)
            fail("WR_N low without D driven");
        from_fpga_.push_back(pins.d_out);
        bytes_out_++;
    } else if (!pins.wr_n) {
        refused_bytes_++;
    }
}

void UsbFifoDevice::after_edge(const UsbPins& pins)
{
    rxf_n_ = to_fpga_.empty() || stall(receive_stall_) || hold_receive_;
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    switch (refusal_) {
    case Refusal::single_edges:
        txe_n_ = chance(random_) < refusal_share_;
        break;
    case Refusal::alternate_edges:
        txe_n_ = edge_ % 2 == 0;
        break;
    default:
        txe_n_ = stall(transmit_stall_);
    }

    // D changes every edge the device is not driving it, so a byte taken early shows up
    if (!pins.oe_n && !to_fpga_.empty())
        d_in_ = to_fpga_.front();
    else
        d_in_ = uint8_t(random_());
}
