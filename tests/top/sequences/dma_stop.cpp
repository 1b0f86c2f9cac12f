#include "sequence.hpp"
#include "tally.hpp"

#include <cinttypes>
#include <cstdio>

namespace {

// channel 7 stopped while its second descriptor is dispatched and waits for room for its first burst
class DmaStopSequence : public Sequence {
public:
    using Sequence::Sequence;

private:
    void body() override;
    void load_stop_list(std::mt19937& random);
    void check_trace(Recording& recording);

    uint32_t register_address(uint32_t offset) const { return address::channel(7, offset); }
    uint32_t actual_of(size_t k) { return bench_.sdram().peek(list7_[k].address + 0x10); }
    uint32_t status_of(size_t k) { return bench_.sdram().peek(list7_[k].address + 0x14); }
    bool owned_of(size_t k) { return (bench_.sdram().peek(list7_[k].address + 0x1C) & control::owned) != 0; }
    size_t index_of(uint32_t descriptor) const;
    void add_checksum(uint32_t value) { checksum_ = (checksum_ ^ value) * 0x100000001B3ull; }

    std::vector<std::vector<uint64_t>> data_;
    uint32_t count_before_ = 0, bytes_before_ = 0;
    uint64_t stop_sent_ = 0;
    size_t first_not_run_ = 1;
    uint32_t next_ = 0;
    uint64_t checksum_ = 0xCBF29CE484222325ull;
};

size_t DmaStopSequence::index_of(uint32_t descriptor) const
{
    for (size_t k = 0; k < list7_.size(); k++)
        if (list7_[k].address == descriptor)
            return k;
    return list7_.size();
}

// D0 is the 64 words of the stream FIFO toward the host, D1 to D3 are 64 to 1,024 bytes, every buffer at an
// offset that splits its bursts
void DmaStopSequence::load_stop_list(std::mt19937& random)
{
    std::mt19937_64 words(options_.seed * 31 + 7);
    uint32_t where = list_address(7);
    flowref::Frame image;
    list7_.clear();
    data_.clear();
    for (uint32_t k = 0; k < 4; k++) {
        Descriptor descriptor{};
        descriptor.address = where;
        descriptor.read_address = frame_address(112 + int(k)) + 8 * uint32_t(random() % 512);
        descriptor.length = k == 0 ? 512 : 8 * uint32_t(8 + random() % 121);
        descriptor.next = where + 32;
        descriptor.frame_tag = 0x7100 + k;
        descriptor.control = control::owned | (k == 3 ? control::end_of_chain : 0u);
        uint32_t fields[8] = {descriptor.read_address, 0, descriptor.length, descriptor.next, 0, 0,
                              descriptor.frame_tag, descriptor.control};
        image.insert(image.end(), fields, fields + 8);
        list7_.push_back(descriptor);
        where += 32;

        std::vector<uint64_t> data(descriptor.length / 8);
        flowref::Frame frame;
        for (uint64_t& word : data) {
            word = words();
            frame.push_back(uint32_t(word));
            frame.push_back(uint32_t(word >> 32));
        }
        load(descriptor.read_address, frame);
        data_.push_back(data);
    }
    load(list_address(7), image);
}

void DmaStopSequence::body()
{
    start_up();
    std::mt19937 random(options_.seed);

    Recording recording;
    bool written = false;
    tally::run("stop before the first burst", [&] {
        load_stop_list(random);
        std::printf("dma stop: D0 to D3 of 512, %u, %u and %u bytes at 0x%08x\n", list7_[1].length,
                    list7_[2].length, list7_[3].length, list7_[0].address);
        configure_trace(0, 0, 0, 0, recording);
        arm_trace(1, recording);
        count_before_ = host_.read(register_address(address::dma_desc_count));
        bytes_before_ = host_.read(register_address(address::dma_byte_count));

        // the host reads nothing until the stop, so D0 fills the FIFO and D1 waits for room
        host_.write(register_address(address::dma_next), list7_[0].address);
        double run_sent_us = bench_.now_us();
        host_.write(register_address(address::dma_control), 1);
        double run_us = bench_.now_us();
        double delay_us = 8 + double(random() % 1701) / 100;
        bench_.run_for(delay_us);
        CHECK_EQUAL(status_of(0), 1u);
        CHECK_EQUAL(actual_of(0), 512u);
        stop_sent_ = bench_.sys_edges();
        double stop_sent_us = bench_.now_us();
        host_.write(register_address(address::dma_control), 0);
        double stop_us = bench_.now_us();
        std::printf("dma stop: RUN cleared %.2f to %.2f us after it was set\n", stop_sent_us - run_us,
                    stop_us - run_sent_us);
        CHECK(stop_sent_us - run_us >= 8 && stop_us - run_sent_us <= 30);

        std::vector<uint64_t> head;
        CHECK(host_.stream_in(64, head));
        CHECK(head == data_[0]);
        uint32_t status = 1;
        CHECK(wait_until([&] { return ((status = host_.read(register_address(address::dma_status))) & 1) == 0; },
                         200));
        CHECK_EQUAL(status & 0xF02u, 0u);

        // D1 keeps its place, or is ended with code 5 and no bytes and returned
        written = status_of(1) != 0;
        first_not_run_ = written ? 2 : 1;
        next_ = host_.read(register_address(address::dma_next));
        std::printf("dma stop: D1 %s, DMA_NEXT %s (D%zu), D1 status 0x%x actual %u %s\n",
                    written ? "written back" : "not written back", hex(next_).c_str(), index_of(next_), status_of(1),
                    actual_of(1), owned_of(1) ? "owned" : "returned");
        CHECK_EQUAL(next_, list7_[first_not_run_].address);
        if (written) {
            CHECK_EQUAL(status_of(1), 0x52u);
            CHECK_EQUAL(actual_of(1), 0u);
            CHECK(!owned_of(1));
        } else {
            CHECK(owned_of(1));
        }
        CHECK_EQUAL(status_of(0), 1u);
        CHECK_EQUAL(actual_of(0), 512u);
        CHECK(!owned_of(0));
        for (size_t k = 2; k < 4; k++) {
            CHECK_EQUAL(status_of(k), 0u);
            CHECK(owned_of(k));
        }
        CHECK_EQUAL(host_.read(register_address(address::dma_desc_count)) - count_before_, written ? 2u : 1u);
        CHECK_EQUAL(host_.read(register_address(address::dma_byte_count)) - bytes_before_, 512u);
        add_checksum(next_);
        add_checksum(status_of(1));
        for (uint64_t word : head)
            add_checksum(uint32_t(word ^ (word >> 32)));
    });

    tally::run("resume after the stop", [&] {
        host_.write(register_address(address::dma_control), 1);

        // the host takes what the list from DMA_NEXT holds, so a skipped descriptor shows as a wrong stream
        // and not as a stream-in packet that never ends
        size_t from = index_of(next_);
        if (from < 1 || from > 3)
            from = first_not_run_;
        std::vector<uint64_t> expected;
        size_t sent = 0;
        for (size_t k = first_not_run_; k < 4; k++)
            expected.insert(expected.end(), data_[k].begin(), data_[k].end());
        for (size_t k = from; k < 4; k++)
            sent += data_[k].size();
        std::vector<uint64_t> rest;
        CHECK(host_.stream_in(uint32_t(sent), rest));
        CHECK(rest == expected);
        if (rest != expected)
            std::printf("dma stop: %zu words after RUN, expected %zu from D%zu\n", rest.size(), expected.size(),
                        first_not_run_);
        CHECK(wait_until([&] { return status_of(3) == 1 && !(host_.read(register_address(address::dma_status)) & 1); },
                         200));
        CHECK_EQUAL(host_.read(register_address(address::dma_status)) & 0xF02u, 0u);
        uint32_t bytes = 512;
        for (size_t k = first_not_run_; k < 4; k++) {
            CHECK_EQUAL(status_of(k), 1u);
            CHECK_EQUAL(actual_of(k), list7_[k].length);
            CHECK(!owned_of(k));
            bytes += list7_[k].length;
        }
        if (written) {
            CHECK_EQUAL(status_of(1), 0x52u);
            CHECK_EQUAL(actual_of(1), 0u);
        }
        uint32_t descriptors = 1 + (written ? 1 : 0) + uint32_t(4 - first_not_run_);
        CHECK_EQUAL(host_.read(register_address(address::dma_desc_count)) - count_before_, descriptors);
        CHECK_EQUAL(host_.read(register_address(address::dma_byte_count)) - bytes_before_, bytes);
        host_.write(register_address(address::dma_control), 0);
        for (uint64_t word : rest)
            add_checksum(uint32_t(word ^ (word >> 32)));
        char text[32];
        std::snprintf(text, sizeof text, "0x%016" PRIx64, checksum_);
        results_.add("dma_stop_checksum", text);
    });

    tally::run("stop trace", [&] { check_trace(recording); });
}

// D0 written back and D1 dispatched before the stop was sent, and no descriptor but D0 completed by then
void DmaStopSequence::check_trace(Recording& recording)
{
    host_.write(address::trace_control, 4);
    read_trace(recording);
    report_recording("stop", recording);
    CHECK(recording.read);
    CHECK_EQUAL(recording.lost, 0u);
    CHECK_EQUAL(recording.status & 0x08u, 0u);

    int d0_written = 0, d1_dispatched = 0, completed = 0, d0_complete = 0;
    for (const TraceEntry& entry : recording.entries) {
        if (entry.source != 7 || recording.armed_hi + entry.timestamp >= stop_sent_)
            continue;
        if (entry.code == trace::write_back && entry.payload == list7_[0].address >> 3)
            d0_written++;
        if (entry.code == trace::dispatch && entry.payload == list7_[1].address >> 3)
            d1_dispatched++;
        if (entry.code == trace::complete) {
            completed++;
            d0_complete += entry.payload == 512 >> 3;
        }
    }
    std::printf("stop trace: before the stop D0 written back %d, D1 dispatched %d, %d complete events\n",
                d0_written, d1_dispatched, completed);
    CHECK_EQUAL(d0_written, 1);
    CHECK_EQUAL(d1_dispatched, 1);
    CHECK_EQUAL(completed, 1);
    CHECK_EQUAL(d0_complete, 1);
}

const RegisterSequence registration(
    {"dma_stop",
     {"dma_stop_checksum", "trace_stop_checksum"},
     {{"short", "--width 64 --height 24 --pairs 1 --band-rows 8 --seed 1 --stall 0.2 --drift 100"},
      {"full-size", "--width 64 --height 24 --pairs 1 --band-rows 8 --seed 1 --stall 0.2 --drift 100"}},
     [](const Options& options) { return std::make_unique<DmaStopSequence>(options); }});

}
