#include "sequence.hpp"
#include "tally.hpp"

#include <cinttypes>
#include <cstdio>

namespace {

// run, step and resets in mid-traffic, channel 7 errors, the display and a sys reset, on one pair at a time
class ControlSequence : public Sequence {
public:
    using Sequence::Sequence;

private:
    void body() override;
    void display_and_sys_reset();
    void arm_default_trace(Recording& recording);
    void check_default_trace(Recording& recording);
};

void ControlSequence::arm_default_trace(Recording& recording)
{
    recording = Recording();
    for (uint32_t where : {address::trigger_code, address::trigger_mask, address::pretrigger_depth,
                           address::sample_interval, address::trigger_hold})
        CHECK_EQUAL(host_.read(where), 0u);
    CHECK_EQUAL(host_.read(address::trace_control), 0u);
    recording.minimum = host_.read(address::stall_minimum);
    CHECK_EQUAL(recording.minimum, stall_minimum_reset);
    arm_trace(1, recording);
}

// a frame pair at the reset settings loses no event, and its record follows the chapter's rules
void ControlSequence::check_default_trace(Recording& recording)
{
    host_.write(address::trace_control, 4);
    read_trace(recording);
    report_recording("default", recording);
    CHECK_EQUAL(recording.status, 0x00u);
    CHECK_EQUAL(recording.lost, 0u);

    std::vector<trace::ChannelList> lists;
    for (uint32_t channel = 0; channel < 6; channel++) {
        trace::ChannelList list = channel_list(channel, lists_[channel]);
        list.from_start = list.whole = true;
        lists.push_back(list);
    }
    trace::Window window = trace::window_of(recording.entries, !(recording.status & 8));
    trace::RefreshTiming timing;
    timing.model_edges = &bench_.refresh_edges();
    timing.armed_lo = recording.armed_lo;
    timing.armed_hi = recording.armed_hi;
    trace::Faults faults("trace default recording");
    int needed = 0;
    trace::check_codes(recording.entries, faults);
    int events = trace::check_dma(recording.entries, lists, recording.lost, needed, faults);
    std::vector<int> stalls =
        trace::check_stalls(recording.entries, window, recording.minimum, recording.lost, needed, faults);
    int refreshes = trace::check_refresh(recording.entries, window, timing, recording.lost, needed, faults);
    std::printf("trace default recording: %d descriptor events, %d refreshes, starts per crossing", events, refreshes);
    for (int count : stalls)
        std::printf(" %d", count);
    std::printf(", at least %d lost\n", needed);
    CHECK(recording.read);
    CHECK(events > 0);
    CHECK_EQUAL(faults.count(), 0);
    CHECK_EQUAL(needed, 0);
}

void ControlSequence::body()
{
    prepare_clip();
    start_up();

    tally::run("clip load", [&] {
        load_guides();
        load_fields();
        build_lists();
        clear_outputs();
    });

    tally::run("core setup", [&] { program_core(settings_); });

    // stop in mid-frame, step, run on
    tally::run("run stop", [&] {
        start_pairs();
        CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
        host_.write(address::core_run, 0);
        uint32_t state = 1;
        CHECK(wait_until([&] { return ((state = host_.read(address::core_state)) & 1) == 0; }, 100));
        CHECK_EQUAL(state, 0u);

        uint32_t data = 0x1234;
        CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 1);
        CHECK_EQUAL(data, 0u);
        CHECK_EQUAL(host_.read_register(address::core + address::core_status, data), 1);

        uint32_t frozen = 0, later = 0;
        CHECK(bench_.cycle_counter(frozen));
        bench_.run_for(30);
        bench_.cycle_counter(later);
        CHECK_EQUAL(later, frozen);
    });

    tally::run("step", [&] {
        CHECK_EQUAL(host_.write_register(address::core_step, 0), 1);
        CHECK_EQUAL(host_.write_register(address::core_step, 1u << 24), 1);
        uint32_t before = 0, now = 0;
        CHECK(bench_.cycle_counter(before));
        const uint32_t steps = 1000;
        CHECK_EQUAL(host_.write_register(address::core_step, steps), 0);
        uint32_t state = 0;
        CHECK(wait_until([&] { return bench_.cycle_counter(now) && now != before; }, 20));
        state = host_.read(address::core_state);
        CHECK_EQUAL(state & 1u, 0u);
        uint32_t data = 0;
        if (state & 2)
            CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 1);
        CHECK(wait_until([&] { return (host_.read(address::core_state) & 2) == 0; }, 100));
        bench_.run_for(2);
        uint32_t after = 0;
        bench_.cycle_counter(after);
        CHECK_EQUAL(after - before, steps);

        host_.write(address::core_run, 1);
        CHECK(wait_until([&] { return (host_.read(address::core_state) & 1) == 1; }, 100));
        CHECK_EQUAL(host_.read(address::core_state), 1u);
        CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 0);
        CHECK_EQUAL(data, 0x464C5752u);
        CHECK(host_.read(address::core + address::cycle_counter) >= after);
        CHECK_EQUAL(host_.write_register(address::core_step, 10), 1);
    });

    tally::run("run stop pairs", [&] {
        CHECK(wait_outputs());
        bench_.run_for(20);
        CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
        CHECK_EQUAL(unfinished_descriptors(), 0);
        CHECK_EQUAL(refined_errors(), 0);
    });

    // core reset in mid-traffic
    tally::run("core reset", [&] {
        rearm();
        start_pairs();
        CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
        host_.write(address::reset_hold, 4);
        CHECK_EQUAL(host_.read(address::core_state) & 4u, 4u);
        uint32_t data = 0x1234;
        CHECK_EQUAL(host_.read_register(address::core + address::core_id, data), 1);
        CHECK_EQUAL(data, 0u);
        bench_.run_for(1000);
        CHECK_EQUAL(host_.read(address::reset_status) & 4u, 4u);

        // each request and a burst of core reads go out as one batch, so the reads meet the reset edge
        auto reads_across = [&](const std::vector<uint8_t>& request, const char* what, bool refusal_expected) {
            const int reads = 40;
            std::vector<uint8_t> batch = request;
            for (int i = 0; i < reads; i++)
                batch.insert(batch.end(), {0x02, 0x00, 0x00, 0x10, 0x00});
            bench_.usb().send(batch);
            auto& replies = bench_.usb().received();
            size_t length = 2 + 6 * size_t(reads);
            CHECK(wait_until([&] { return replies.size() >= length; }, 1000));
            CHECK_EQUAL(replies.size(), length);
            if (replies.size() != length)
                return;
            CHECK_EQUAL(replies[0], 0x81);
            CHECK_EQUAL(replies[1], 0);
            int refused = 0, served = 0, disordered = 0, wrong = 0;
            for (int i = 0; i < reads; i++) {
                size_t at = 2 + 6 * size_t(i);
                uint32_t value = uint32_t(replies[at + 2]) | uint32_t(replies[at + 3]) << 8 |
                                 uint32_t(replies[at + 4]) << 16 | uint32_t(replies[at + 5]) << 24;
                wrong += replies[at] != 0x82 || replies[at + 1] > 1;
                if (replies[at + 1] == 1) {
                    disordered += served > 0;
                    wrong += value != 0;
                    refused++;
                } else {
                    wrong += value != 0x464C5752u;
                    served++;
                }
            }
            replies.clear();
            std::printf("%s: %d core reads refused, then %d served\n", what, refused, served);
            CHECK_EQUAL(wrong, 0);
            CHECK_EQUAL(disordered, 0);
            CHECK(served > 0);
            if (refusal_expected)
                CHECK(refused > 0);
        };
        reads_across({0x01, 0x14, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00}, "core reset hold released", false);
        reads_across({0x01, 0x10, 0x00, 0x00, 0x00, 0x04, 0x00, 0x00, 0x00}, "core reset pulse", true);

        int status = -1;
        CHECK(wait_until(
            [&] {
                if (host_.read(address::reset_status) & 4)
                    return false;
                status = host_.read_register(address::core + address::core_id, data);
                return true;
            },
            500));
        CHECK_EQUAL(status, 0);
        CHECK_EQUAL(data, 0x464C5752u);
        CHECK_EQUAL(host_.read(address::core + address::width), 640u);

        int released = 0;
        for (int channel = 0; channel < 6; channel++)
            released += !(bench_.sdram().peek(lists_[channel].front().address + 0x1C) & control::owned);
        CHECK_EQUAL(released, 0);

        program_registers();
        CHECK(wait_outputs());
        bench_.run_for(20);
        CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
        CHECK_EQUAL(unfinished_descriptors(), 0);
        CHECK_EQUAL(refined_errors(), 0);
    });

    // warm restart of the sdram controller in mid-traffic
    tally::run("mem reset", [&] {
        rearm();
        uint64_t refreshes = bench_.sdram().counts().refreshes;
        start_pairs();
        CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
        host_.write(address::reset_hold, 1);
        CHECK_EQUAL(host_.read(address::sdram_status) & 2u, 2u);
        uint64_t held_from = bench_.sdram().counts().refreshes;
        bench_.run_for(50);
        CHECK(bench_.sdram().counts().refreshes >= held_from + 5);
        host_.write(address::reset_hold, 0);
        CHECK(wait_reset_clear(1));
        CHECK(wait_until([&] { return host_.read(address::sdram_status) == 1; }, 100));

        // runs to the end unless a cut burst halts a channel
        wait_until(
            [&] {
                for (int channel = 0; channel < 6; channel++)
                    if (host_.read(address::channel(channel, address::dma_status)) & 2)
                        return true;
                return false;
            },
            400 + 0.2 * options_.pairs * options_.width * (options_.height + 11));
        bench_.run_for(50);
        CHECK(!bench_.failed());
        CHECK(bench_.sdram().counts().most_refreshes_owed <= 8);
        CHECK(bench_.sdram().counts().refreshes > refreshes);

        int cut = 0, wrong = 0;
        for (int channel = 0; channel < 6; channel++) {
            uint32_t channel_status = host_.read(address::channel(channel, address::dma_status));
            bool halted = channel_status & 2;
            int channel_cut = 0;
            for (const Descriptor& descriptor : lists_[channel]) {
                uint32_t status = bench_.sdram().peek(descriptor.address + 0x14);
                bool done = (status & 0xF3u) == 1;
                bool memory_error = (status & 0xF3u) == 0x42;
                bool untouched = status == 0;
                if (!done && !memory_error && !untouched && wrong < 8)
                    std::printf("descriptor 0x%08x (channel %d): status 0x%08x\n", descriptor.address, channel,
                                status);
                wrong += !done && !memory_error && !untouched;
                channel_cut += memory_error;
            }
            if (halted)
                std::printf("mem reset: channel %d halted, DMA_STATUS 0x%08x\n", channel, channel_status);
            if (halted != (channel_cut > 0) || (halted && ((channel_status >> 8) & 0xF) != 4))
                std::printf("channel %d: DMA_STATUS 0x%08x with %d descriptors ended by code 4\n", channel,
                            channel_status, channel_cut);
            CHECK_EQUAL(halted, channel_cut > 0);
            if (halted)
                CHECK_EQUAL((channel_status >> 8) & 0xFu, 4u);
            cut += channel_cut;
        }
        CHECK_EQUAL(wrong, 0);
        int changed = 0;
        size_t pixels = size_t(options_.width) * options_.height;
        for (int frame = 0; frame <= options_.pairs; frame++)
            for (size_t i = 0; i < pixels; i++)
                changed += bench_.sdram().peek(frame_address(frame) + 4 * uint32_t(i)) != clip_.guides[size_t(frame)][i];
        for (int pair = 0; pair < options_.pairs; pair++)
            for (size_t i = 0; i < pixels; i++) {
                changed += bench_.sdram().peek(frame_address(16 + pair) + 4 * uint32_t(i)) != clip_.fwd[size_t(pair)][i];
                changed += bench_.sdram().peek(frame_address(32 + pair) + 4 * uint32_t(i)) != clip_.bwd[size_t(pair)][i];
            }
        CHECK_EQUAL(changed, 0);

        uint32_t tokens = host_.read(address::sdram_error_tokens);
        std::printf("mem reset: %d descriptors ended by code 4, %u error tokens\n", cut, tokens);
        CHECK_EQUAL(tokens > 0, cut > 0);
    });

    // the pair runs under a recording with every trace setting at its reset value
    Recording default_trace;
    tally::run("mem reset clean pairs", [&] {
        rearm();
        arm_default_trace(default_trace);
        start_pairs();
        CHECK(wait_outputs());
        bench_.run_for(20);
        CHECK_EQUAL(unfinished_descriptors(), 0);
        CHECK_EQUAL(refined_errors(), 0);
    });
    tally::run("trace default recording", [&] { check_default_trace(default_trace); });

    // channel 5 stopped behind the core
    tally::run("output stop clean pairs", [&] {
        rearm();
        start_pairs();
        CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
        host_.write(address::channel(5, address::dma_control), 0);
        bench_.run_for(100);
        CHECK_EQUAL(host_.read(address::channel(5, address::dma_status)) & 1u, 0u);

        rearm();
        start_pairs();
        CHECK(wait_outputs());
        bench_.run_for(20);
        CHECK_EQUAL(unfinished_descriptors(), 0);
        CHECK_EQUAL(refined_errors(), 0);
    });

    // pix and usb resets alone
    tally::run("pix reset", [&] {
        rearm();
        start_pairs();
        CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
        bench_.display().unlock();
        host_.write(address::reset_pulse, 8);
        CHECK(wait_reset_clear(8));
    });

    tally::run("usb reset", [&] {
        CHECK(wait_until([&] { return outputs_done() >= 2; }, 2000));

        // raw packet, because its reply can be cut by the reset it requests
        std::vector<uint8_t> packet{0x01, 0x10, 0x00, 0x00, 0x00, 0x10, 0x00, 0x00, 0x00};
        bench_.usb().send(packet);
        bench_.run_for(3);
        CHECK_EQUAL(bench_.usb().pending(), size_t(0));
        bench_.usb().received().clear();

        uint32_t id = 0;
        CHECK_EQUAL(host_.read_register(address::sys_id, id), 0);
        CHECK_EQUAL(id, 0x464C5250u);
        CHECK_EQUAL(host_.read(address::reset_status) & 0x10u, 0u);
        CHECK_EQUAL(host_.write_register(address::sys_scratch, 0x5A3CC3A5u), 0);
        CHECK_EQUAL(host_.read(address::sys_scratch), 0x5A3CC3A5u);
    });

    tally::run("pix and usb reset pairs", [&] {
        CHECK(wait_outputs());
        bench_.run_for(20);
        CHECK_EQUAL(unfinished_descriptors(), 0);
        CHECK_EQUAL(refined_errors(), 0);
    });

    // the error checks run under a recording from a host trigger at ARM, with the core and display idle
    Recording errors_trace;
    tally::run("trace dma errors", [&] {
        configure_trace(0, 0, 0, 0, errors_trace);
        arm_trace(3, errors_trace);
    });

    // channel 7 errors and their clearing
    tally::run("push error", [&] {
        struct Case { uint32_t read_address, length, code; };
        const Case cases[] = {{frame_address(80), 0, 2}, {frame_address(80) + 4, 64, 1}};
        for (const Case& bad : cases) {
            push(address::push_read, bad.read_address, bad.length, control::owned);
            CHECK(wait_until([&] { return (host_.read(address::channel(7, address::push_status)) >> 16 & 1) == 0; },
                             200));
            CHECK_EQUAL(host_.read(address::channel(7, address::push_status)) & 0xF3u, (bad.code << 4) | 2u);
            CHECK_EQUAL(host_.read(address::channel(7, address::dma_status)) & 2u, 0u);
        }
        pushed_ = host_.read(address::channel(7, address::dma_desc_count));
    });

    tally::run("list error", [&] {
        struct Case { uint32_t read_address, length, code; };
        const Case cases[] = {{frame_address(80), 0, 2}, {frame_address(80) + 4, 64, 1}};
        uint32_t where = list_address(7);
        for (const Case& bad : cases) {
            flowref::Frame image = {bad.read_address, 0, bad.length, where + 32, 0, 0, 0x700,
                                    control::owned | control::end_of_chain};
            load(where, image);
            host_.write(address::channel(7, address::dma_next), where);
            host_.write(address::channel(7, address::dma_control), 1);
            uint32_t channel_status = 0;
            CHECK(wait_until(
                [&] { return ((channel_status = host_.read(address::channel(7, address::dma_status))) & 2) != 0; },
                200));
            CHECK_EQUAL((channel_status >> 8) & 0xFu, bad.code);
            CHECK_EQUAL(host_.read(address::channel(7, address::dma_next)), where);
            uint32_t expected = (bad.code << 4) | 2u;
            CHECK_EQUAL(host_.read(address::channel(7, address::dma_last_status)) & 0xF3u, expected);
            bench_.run_for(5);
            CHECK_EQUAL(bench_.sdram().peek(where + 0x14) & 0xF3u, expected);

            // run is cleared first, because leaving the halt with run set fetches the bad descriptor again
            host_.write(address::channel(7, address::dma_control), 0);
            host_.write(address::channel(7, address::dma_control), 2);
            CHECK_EQUAL(host_.read(address::channel(7, address::dma_status)) & 2u, 0u);
            pushed_ = host_.read(address::channel(7, address::dma_desc_count));
            where += 64;
        }

        flowref::Frame pattern(64), back;
        for (size_t i = 0; i < pattern.size(); i++)
            pattern[i] = 0x01000193u * uint32_t(i + 1);
        load(frame_address(80), pattern);
        CHECK(fetch(frame_address(80), pattern.size(), back));
        CHECK(back == pattern);
    });

    // pushed descriptors raise no event, and each failing list descriptor is fetched, fails and is written back
    tally::run("trace dma errors", [&] {
        host_.write(address::trace_control, 4);
        read_trace(errors_trace);
        report_recording("errors", errors_trace);
        const Recording& recording = errors_trace;
        CHECK_EQUAL(recording.status, 0x02u);
        CHECK_EQUAL(recording.trigger, 0u);
        CHECK_EQUAL(recording.lost, 0u);
        trace::Faults faults("trace dma errors");
        trace::check_codes(recording.entries, faults);
        int needed = 0;
        std::vector<int> stalls = trace::check_stalls(recording.entries, trace::window_of(recording.entries, true),
                                                      recording.minimum, recording.lost, needed, faults);
        std::printf("trace dma errors: stall starts per crossing");
        for (int count : stalls)
            std::printf(" %d", count);
        std::printf("\n");
        CHECK_EQUAL(needed, 0);
        CHECK(!recording.entries.empty());
        if (!recording.entries.empty()) {
            const TraceEntry& first = recording.entries.front();
            CHECK(first.source == trace::marker_source && first.code == trace::host_trigger && first.timestamp == 0);
        }

        const uint32_t codes[] = {2, 1};
        std::vector<std::vector<const TraceEntry*>> descriptors(2);
        int descriptor = -1;
        for (size_t i = 0; i < recording.entries.size(); i++) {
            const TraceEntry& entry = recording.entries[i];
            if (entry.source >= 8)
                continue;
            uint32_t where = list_address(7) + 64 * uint32_t(descriptor + 1);
            if (entry.source == 7 && entry.code == trace::fetch && descriptor < 1 && entry.payload == where >> 3)
                descriptor++;
            if (entry.source != 7 || descriptor < 0)
                faults.add("event outside the failing list descriptors at " + trace::describe(recording.entries, i));
            else
                descriptors[size_t(descriptor)].push_back(&entry);
        }
        for (size_t k = 0; k < 2; k++) {
            uint32_t address = (list_address(7) + 64 * uint32_t(k)) >> 3;
            int fetches = 0, errors = 0, write_backs = 0;
            for (const TraceEntry* entry : descriptors[k]) {
                bool ok = true;
                if (entry->code == trace::fetch || entry->code == trace::dispatch || entry->code == trace::write_back)
                    ok = entry->payload == address;
                else if (entry->code == trace::dma_error)
                    ok = entry->payload == codes[k];
                fetches += entry->code == trace::fetch;
                errors += entry->code == trace::dma_error;
                write_backs += entry->code == trace::write_back;
                if (!ok)
                    faults.add("failing descriptor " + std::to_string(k) + ": code " + std::to_string(entry->code) +
                               " with payload " + hex(entry->payload));
            }
            std::printf("trace dma errors: failing descriptor %zu raised codes", k);
            for (const TraceEntry* entry : descriptors[k])
                std::printf(" %u", entry->code);
            std::printf("\n");
            if (fetches != 1 || errors != 1 || write_backs != 1)
                faults.add("failing descriptor " + std::to_string(k) + ": " + std::to_string(fetches) + " fetches, " +
                           std::to_string(errors) + " errors and " + std::to_string(write_backs) + " write-backs");
        }
        CHECK_EQUAL(faults.count(), 0);
    });

    display_and_sys_reset();
}

void ControlSequence::display_and_sys_reset()
{
    tally::run("display", [&] {
        rearm();
        host_.write(address::trace_control, 1);
        show_band(options_.display_lines);
        uint64_t checksum = 0xCBF29CE484222325ull;
        for (uint32_t pixel : bench_.display().pixels())
            checksum = (checksum ^ pixel) * 0x100000001B3ull;
        char text[32];
        std::snprintf(text, sizeof text, "0x%016" PRIx64, checksum);
        results_.add("display_checksum", text);

        // a band of the whole frame ends as the next blanking starts, and its pulse comes before the read
        uint32_t requests = options_.display_lines == DisplayMonitor::active_lines ? 2 : 1;
        CHECK_EQUAL(host_.read(address::frame_requests), requests);
        CHECK_EQUAL(host_.read(address::underrun_count), 0u);
        CHECK_EQUAL(host_.read(address::display_status), 2u);
        CHECK_EQUAL(host_.read(address::display_frame_tag), 0u);
        CHECK_EQUAL(host_.read(address::channel(6, address::dma_status)) & 2u, 0u);
        std::printf("display: %d lines compared from line 0, raster locked since line 803\n",
                    options_.display_lines);
    });

    // sys reset alone with the pair, the display and a trace recording running
    uint32_t frame_count = 0, cycles = 0;
    tally::run("sys reset", [&] {
        host_.write(address::sys_scratch, 0x3C5AA5C3u);
        start_pairs();
        CHECK(wait_until([&] { return outputs_done() >= 1; }, 2000));
        CHECK_EQUAL(host_.read(address::display_control), 1u);
        CHECK(host_.read(address::entry_count) > 0);
        CHECK_EQUAL(host_.read(address::trace_status) & 1u, 1u);
        frame_count = host_.read(address::core + address::frame_count);
        cycles = host_.read(address::core + address::cycle_counter);
        uint64_t refreshes = bench_.sdram().counts().refreshes;
        uint32_t refresh_register = host_.read(address::sdram_refresh_count);

        // The accesses follow the reset request closely enough to wait in the interconnect until the reset
        // ends, so the first one meets the first cycle out of reset. A held write that a block took while
        // still in reset would be cleared and read back as the reset value.
        struct Held { bool write; uint32_t address, value; };
        const uint32_t push_length = 0x40;
        const Held held[] = {{true, address::color_scale, 0x0123},
                             {true, address::channel(7, address::push_length), push_length},
                             {false, address::display_control, 0},
                             {false, address::entry_count, 0},
                             {false, address::channel(6, address::dma_control), 0},
                             {false, address::sdram_read_bursts, 0},
                             {false, address::color_scale, 0x0123},
                             {false, address::channel(7, address::push_length), push_length}};
        std::vector<uint8_t> batch{0x01, 0x10, 0x00, 0x00, 0x00, 0x02, 0x00, 0x00, 0x00};
        size_t length = 2;
        for (const Held& access : held) {
            batch.push_back(access.write ? 0x01 : 0x02);
            for (int i = 0; i < 4; i++)
                batch.push_back(uint8_t(access.address >> (8 * i)));
            if (access.write)
                for (int i = 0; i < 4; i++)
                    batch.push_back(uint8_t(access.value >> (8 * i)));
            length += access.write ? 2 : 6;
        }
        size_t total = batch.size();
        bench_.usb().set_stall_share(0);
        bench_.usb().send(batch);
        CHECK(wait_until([&] { return bench_.usb().pending() <= total - 9; }, 50));
        double request_us = bench_.now_us();
        CHECK(wait_until([&] { return bench_.usb().pending() <= total - 18; }, 50));
        double held_us = bench_.now_us();
        auto& replies = bench_.usb().received();
        CHECK(wait_until([&] { return replies.size() >= length; }, 100));
        bench_.usb().set_stall_share(options_.stall);
        std::printf("sys reset: first held access taken %.3f us after the reset request\n", held_us - request_us);
        CHECK(held_us - request_us < 0.8);
        CHECK_EQUAL(replies.size(), length);
        if (replies.size() == length) {
            CHECK_EQUAL(replies[0], 0x81);
            CHECK_EQUAL(replies[1], 0);
            size_t at = 2;
            for (const Held& access : held) {
                uint32_t value = access.value;
                if (!access.write)
                    value = uint32_t(replies[at + 2]) | uint32_t(replies[at + 3]) << 8 |
                            uint32_t(replies[at + 4]) << 16 | uint32_t(replies[at + 5]) << 24;
                if (replies[at] != (access.write ? 0x81 : 0x82) || replies[at + 1] != 0 || value != access.value)
                    std::printf("held %s 0x%08x: reply 0x%02x, status %u, 0x%08x\n", access.write ? "write" : "read",
                                access.address, replies[at], replies[at + 1], value);
                CHECK_EQUAL(replies[at], access.write ? 0x81 : 0x82);
                CHECK_EQUAL(replies[at + 1], 0);
                CHECK_EQUAL(value, access.value);
                at += access.write ? 2 : 6;
            }
        }
        replies.clear();
        CHECK(wait_reset_clear(2));
        pushed_ = 0;

        // dma at reset values, lists untouched and still owned
        int wrong = 0;
        for (int channel = 0; channel < 8; channel++) {
            std::vector<uint32_t> offsets{address::dma_control, address::dma_status, address::dma_next,
                                          address::dma_frame_head, address::dma_desc_count, address::dma_byte_count,
                                          address::dma_last_status, address::dma_frame_tag};
            if (channel == 7)
                offsets.insert(offsets.end(), {address::push_read, address::push_write, address::push_length,
                                               address::push_status, address::push_actual});
            for (uint32_t offset : offsets) {
                uint32_t value = host_.read(address::channel(channel, offset));
                uint32_t expected = channel == 7 && offset == address::push_length ? push_length : 0;
                if (value != expected && wrong < 8)
                    std::printf("channel %d register 0x%02x: 0x%08x after the sys reset\n", channel, offset, value);
                wrong += value != expected;
            }
        }
        CHECK_EQUAL(wrong, 0);
        int changed = 0, released = 0;
        for (int channel = 0; channel < 6; channel++) {
            for (const Descriptor& descriptor : lists_[channel]) {
                uint32_t expected[8] = {descriptor.read_address, descriptor.write_address, descriptor.length,
                                        descriptor.next, 0, 0, descriptor.frame_tag, descriptor.control};
                for (uint32_t word : {0u, 1u, 2u, 3u, 6u})
                    changed += bench_.sdram().peek(descriptor.address + 4 * word) != expected[word];
                released += bench_.sdram().peek(descriptor.address + 0x1C) != descriptor.control;
            }
        }
        CHECK_EQUAL(changed, 0);
        CHECK_EQUAL(released, 0);

        // sdram contents kept and refresh going on
        size_t pixels = size_t(options_.width) * options_.height;
        int clip_changed = 0;
        for (int frame = 0; frame <= options_.pairs; frame++)
            for (size_t i = 0; i < pixels; i++)
                clip_changed += bench_.sdram().peek(frame_address(frame) + 4 * uint32_t(i)) != clip_.guides[size_t(frame)][i];
        for (int pair = 0; pair < options_.pairs; pair++)
            for (size_t i = 0; i < pixels; i++) {
                clip_changed += bench_.sdram().peek(frame_address(16 + pair) + 4 * uint32_t(i)) != clip_.fwd[size_t(pair)][i];
                clip_changed += bench_.sdram().peek(frame_address(32 + pair) + 4 * uint32_t(i)) != clip_.bwd[size_t(pair)][i];
            }
        for (size_t i = 0; i < display_image_.size(); i++)
            if (i % 8 < 4)
                clip_changed += bench_.sdram().peek(display_list_address() + 4 * uint32_t(i)) != display_image_[i];
        CHECK_EQUAL(clip_changed, 0);
        CHECK_EQUAL(host_.read(address::sdram_status), 1u);
        CHECK_EQUAL(host_.read(address::sdram_write_bursts), 0u);
        CHECK_EQUAL(host_.read(address::sdram_error_tokens), 0u);

        // black lines with the raster unchanged
        CHECK_EQUAL(host_.read(address::display_control), 0u);
        CHECK_EQUAL(host_.read(address::underrun_color), 0x404040u);
        CHECK_EQUAL(host_.read(address::frame_requests), 0u);
        CHECK_EQUAL(host_.read(address::underrun_count), 0u);
        CHECK_EQUAL(host_.read(address::display_frame_tag), 0u);
        int next_line = (bench_.display().line() + 1) % DisplayMonitor::lines;
        CHECK(wait_until([&] { return bench_.display().line() == next_line; }, 2 * line_us));
        bench_.display().clear_counts();
        CHECK(wait_until([&] { return bench_.display().active_pixels() >= 4u * DisplayMonitor::active_columns; },
                         30 * line_us));
        CHECK_EQUAL(bench_.display().lit_pixels(), 0u);
        CHECK_EQUAL(host_.read(address::display_status), 0u);
        CHECK_EQUAL(bench_.display().errors(), 0u);
        report_video();

        // trace emptied, system registers and the core kept
        CHECK_EQUAL(host_.read(address::entry_count), 0u);
        CHECK_EQUAL(host_.read(address::trace_status), 0u);
        CHECK_EQUAL(host_.read(address::sys_scratch), 0x3C5AA5C3u);
        CHECK_EQUAL(host_.read(address::core_run), 1u);
        CHECK_EQUAL(host_.read(address::core_state), 1u);
        CHECK_EQUAL(host_.read(address::reset_status), 0u);
        CHECK_EQUAL(host_.read(address::core + address::core_control), 1u);
        CHECK_EQUAL(host_.read(address::core + address::width), uint32_t(settings_.width));
        CHECK_EQUAL(host_.read(address::core + address::height), uint32_t(settings_.height));
        CHECK_EQUAL(host_.read(address::core + address::threshold), uint32_t(settings_.threshold));
        CHECK_EQUAL(host_.read(address::core + address::fail_factor), uint32_t(settings_.fail_factor));
        CHECK_EQUAL(host_.read(address::core + address::core_status) & 1u, 1u);
        CHECK_EQUAL(host_.read(address::core + address::frame_count), frame_count);
        CHECK(host_.read(address::core + address::cycle_counter) > cycles);

        CHECK(bench_.sdram().counts().refreshes >= refreshes + 2);
        CHECK(host_.read(address::sdram_refresh_count) >= refresh_register + 2);
        CHECK(bench_.sdram().counts().most_refreshes_owed <= 8);
    });

    tally::run("sys reset recovery", [&] {
        host_.write(address::reset_pulse, 4);
        CHECK(wait_reset_clear(4));
        program_registers();
        clear_outputs();
        start_pairs();
        CHECK(wait_outputs());
        bench_.run_for(20);
        CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
        CHECK_EQUAL(unfinished_descriptors(), 0);
        CHECK_EQUAL(refined_errors(), 0);
    });

    // the blanking after ENABLE is set again latches the tag of the frame channel 4 completed
    tally::run("display after sys reset", [&] {
        show_band(8);
        CHECK_EQUAL(host_.read(address::channel(4, address::dma_frame_tag)), display_list_address());
        CHECK_EQUAL(host_.read(address::display_frame_tag), display_list_address());
        CHECK_EQUAL(host_.read(address::frame_requests), 1u);
        CHECK_EQUAL(host_.read(address::underrun_count), 0u);
        CHECK_EQUAL(host_.read(address::display_status), 2u);
    });
}

const RegisterSequence registration(
    {"control",
     {"display_checksum", "trace_errors_checksum", "trace_default_checksum"},
     {{"short", "--width 64 --height 24 --pairs 1 --band-rows 8 --seed 1 --stall 0.2 --drift 100"},
      {"full-size", "--width 64 --height 24 --pairs 1 --band-rows 8 --seed 1 --stall 0.2 --drift 100"}},
     [](const Options& options) { return std::make_unique<ControlSequence>(options); }});

}
