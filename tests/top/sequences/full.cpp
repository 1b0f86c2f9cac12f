#include "sequence.hpp"
#include "tally.hpp"

#include <cinttypes>
#include <cstdio>

namespace {

// clip load and frame pairs under two trace recordings, then every output against the model
class FullSequence : public Sequence {
public:
    using Sequence::Sequence;

private:
    void body() override;
    void check_recordings();

    Recording clip_trace_, pairs_trace_;
    std::vector<trace::ChannelList> clip_lists_, pairs_lists_;
};

void FullSequence::body()
{
    prepare_clip();
    if (!options_.scene.empty()) {
        clip_.guides[0] = flowref::load_frame(options_.scene + "/guide0.bin", options_.width, options_.height);
        clip_.guides[1] = flowref::load_frame(options_.scene + "/guide1.bin", options_.width, options_.height);
        clip_.fwd[0] = flowref::load_frame(options_.scene + "/fwd.bin", options_.width, options_.height);
        clip_.bwd[0] = flowref::load_frame(options_.scene + "/bwd.bin", options_.width, options_.height);
    }

    start_up();

    // the clip load runs under a recording that a host trigger stops part-way, after the ring has wrapped
    const uint32_t clip_depth = 512, clip_interval = 128, clip_hold = 200;
    tally::run("trace clip recording", [&] {
        configure_trace(0, clip_depth, clip_interval, clip_hold, clip_trace_);
        bench_.clear_trigger_counts();
        arm_trace(1, clip_trace_);
        CHECK_EQUAL(host_.read(address::trace_status), 1u);
        CHECK_EQUAL(host_.write_register(address::pretrigger_depth, 7), 1);
        CHECK_EQUAL(host_.read(address::pretrigger_depth), clip_depth);
    });

    // guides through pushed descriptors, flow fields through a list on channel 7 after the host trigger
    uint64_t list_done_edge = 0;
    tally::run("clip load", [&] {
        load_guides();
        host_.write(address::trace_control, 2);
        host_.write(address::trace_control, 2);
        if (options_.backdoor) {
            load_fields();
        } else {
            std::vector<std::pair<uint32_t, const flowref::Frame*>> fields;
            for (int pair = 0; pair < options_.pairs; pair++) {
                fields.push_back({frame_address(16 + pair), &clip_.fwd[size_t(pair)]});
                fields.push_back({frame_address(32 + pair), &clip_.bwd[size_t(pair)]});
            }
            load_list(fields);
        }
        list_done_edge = bench_.sys_edges();
        build_lists();
        size_t pixels = size_t(options_.width) * options_.height;
        int wrong = 0;
        for (int pair = 0; pair < options_.pairs; pair++)
            for (size_t i = 0; i < pixels; i++) {
                wrong += bench_.sdram().peek(frame_address(16 + pair) + 4 * uint32_t(i)) != clip_.fwd[size_t(pair)][i];
                wrong += bench_.sdram().peek(frame_address(32 + pair) + 4 * uint32_t(i)) != clip_.bwd[size_t(pair)][i];
            }
        CHECK_EQUAL(wrong, 0);
    });

    // the second FORCE adds an entry that is not a trigger
    tally::run("trace clip recording", [&] {
        bool done = wait_trace_done(3000);
        CHECK(done);
        if (!done)
            host_.write(address::trace_control, 4);
        bench_.run_for(clip_hold / 62.5 + 1);
        read_trace(clip_trace_);
        report_recording("clip", clip_trace_);
        const Recording& recording = clip_trace_;
        // a clip loaded by backdoor leaves too few entries to wrap the
        // ring or fill the pre-trigger depth, so the figures follow the entries
        if (options_.backdoor) {
            CHECK_EQUAL(recording.status & 0x6u, 0x6u);
            CHECK_EQUAL((recording.status & 0x8u) != 0, recording.count == 4096u);
            CHECK(recording.trigger <= clip_depth);
        } else {
            CHECK_EQUAL(recording.status, 0x0Eu);
            CHECK_EQUAL(recording.count, 4096u);
            CHECK_EQUAL(recording.trigger, clip_depth);
        }
        CHECK_EQUAL(bench_.trigger_rises(), uint64_t(1));
        CHECK_EQUAL(bench_.trigger_high_cycles(), uint64_t(clip_hold));
        std::vector<size_t> forced;
        for (size_t i = 0; i < recording.entries.size(); i++)
            if (recording.entries[i].source == trace::marker_source && recording.entries[i].code == trace::host_trigger)
                forced.push_back(i);
        CHECK_EQUAL(forced.size(), size_t(2));
        if (!forced.empty())
            CHECK_EQUAL(forced.front(), size_t(recording.trigger));

        // the list runs after the trigger entry and ends before the last entry
        clip_lists_.clear();
        if (!options_.backdoor) {
            trace::ChannelList list = channel_list(7, list7_);
            list.from_start = true;
            list.whole = !recording.entries.empty() &&
                         recording.entries.back().timestamp > list_done_edge - recording.armed_lo;
            CHECK(list.whole);
            clip_lists_.push_back(list);
        }
    });

    tally::run("core setup", [&] { program_core(settings_); });

    // the first dispatch of channel 1 comes early, so the recording keeps everything from ARM
    const uint32_t pairs_depth = 2048, pairs_interval = 64;
    const uint32_t pairs_trigger = 1u << 8 | trace::dispatch;
    tally::run("trace pairs recording", [&] {
        configure_trace(pairs_trigger, pairs_depth, pairs_interval, 0, pairs_trace_);
        bench_.clear_trigger_counts();
        arm_trace(0x101, pairs_trace_);
        CHECK_EQUAL(host_.read(address::trace_status), 1u);
        CHECK_EQUAL(host_.read(address::trace_control), 0x100u);
    });

    size_t per_list = lists_[4].size();
    double start_us = bench_.now_us();
    tally::run("frame pairs", [&] {
        for (int channel = 0; channel < 6; channel++)
            host_.write(address::channel(channel, address::dma_next), list_address(channel));
        for (int channel : {4, 5, 0, 1, 2, 3})
            host_.write(address::channel(channel, address::dma_control), 1);

        int violations = 0;
        double budget = 400 + 0.2 * options_.pairs * options_.width * (options_.height + 11);
        bool done = bench_.run_until(
            [&] {
                violations += ownership_violations();
                uint32_t fwd = host_.read(address::channel(4, address::dma_desc_count));
                uint32_t bwd = host_.read(address::channel(5, address::dma_desc_count));
                return (fwd >= per_list && bwd >= per_list) || violations > 0 || bench_.failed();
            },
            budget);
        CHECK(done);
        CHECK_EQUAL(violations, 0);
    });
    std::printf("frame pairs took %.1f us\n", bench_.now_us() - start_us);

    // the core crossings stall in most cycles while the pair runs, so the recording ends early and loses events
    tally::run("trace pairs recording", [&] {
        uint64_t done_edge = 0;
        CHECK(wait_until(
            [&] {
                for (int channel = 0; channel < 6; channel++)
                    for (const Descriptor& descriptor : lists_[channel])
                        if (!(bench_.sdram().peek(descriptor.address + 0x14) & 1))
                            return false;
                done_edge = bench_.sys_edges();
                return true;
            },
            100));
        bool done = wait_trace_done(2000);
        CHECK(done);
        CHECK(bench_.trigger_pin());

        // readout is exact only once the recording has ended
        if (!done)
            host_.write(address::trace_control, 4);
        read_trace(pairs_trace_);
        report_recording("pairs", pairs_trace_);
        const Recording& recording = pairs_trace_;
        bool wrapped = recording.status & 8;
        CHECK_EQUAL(recording.status, 0x16u);
        CHECK(recording.trigger < pairs_depth);
        CHECK_EQUAL(recording.count, recording.trigger + 4096 - pairs_depth);
        size_t first = recording.entries.size();
        for (size_t i = 0; i < recording.entries.size() && first == recording.entries.size(); i++)
            if ((recording.entries[i].source << 8 | recording.entries[i].code) == pairs_trigger)
                first = i;
        CHECK_EQUAL(first, size_t(recording.trigger));

        pairs_lists_.clear();
        for (uint32_t channel = 0; channel < 6; channel++) {
            trace::ChannelList list = channel_list(channel, lists_[channel]);
            list.from_start = !wrapped;
            list.whole = !recording.entries.empty() &&
                         recording.entries.back().timestamp > done_edge - recording.armed_lo;
            pairs_lists_.push_back(list);
        }

        // CLEAR lowers the output and keeps the recording
        host_.write(address::trace_control, 4);
        CHECK_EQUAL(host_.read(address::trace_status), recording.status & ~0x10u);
        CHECK(!bench_.trigger_pin());
        CHECK_EQUAL(host_.read(address::entry_count), recording.count);
        CHECK_EQUAL(bench_.trigger_rises(), uint64_t(1));
    });
    check_recordings();

    tally::run("core registers", [&] {
        for (uint32_t offset : {address::frame_count, address::frame_cycles, address::stall_cycles,
                                address::cycle_counter, address::core_status}) {
            uint32_t value = host_.read(address::core + offset);
            record_register(address::core + offset, value);
            std::printf("core register 0x%03x: %u\n", offset, value);
        }
        CHECK_EQUAL(host_.read(address::core + address::frame_count), uint32_t(options_.pairs));
        uint32_t cycles = host_.read(address::core + address::frame_cycles);
        results_.add("frame_cycles", cycles);
        CHECK(cycles >= uint32_t((options_.height + 11) * options_.width));
    });

    tally::run("dma registers", [&] {
        for (int channel = 0; channel < 8; channel++) {
            for (uint32_t offset : {address::dma_status, address::dma_frame_head, address::dma_desc_count,
                                    address::dma_byte_count, address::dma_last_status, address::dma_frame_tag}) {
                uint32_t value = host_.read(address::channel(channel, offset));
                record_register(address::channel(channel, offset), value);
            }
        }
        for (int channel = 0; channel < 6; channel++) {
            CHECK_EQUAL(host_.read(address::channel(channel, address::dma_desc_count)), uint32_t(lists_[channel].size()));
            CHECK_EQUAL(host_.read(address::channel(channel, address::dma_status)) & 2u, 0u);
        }
    });

    tally::run("descriptor write-back", [&] {
        bench_.run_for(20);
        int wrong = 0;
        for (int channel = 0; channel < 6; channel++) {
            for (const Descriptor& descriptor : lists_[channel]) {
                uint32_t expected[8] = {descriptor.read_address, descriptor.write_address, descriptor.length,
                                        descriptor.next, descriptor.length, 1, descriptor.frame_tag,
                                        descriptor.control & ~control::owned};
                for (uint32_t word = 0; word < 8; word++) {
                    uint32_t actual = bench_.sdram().peek(descriptor.address + 4 * word);
                    bool ok = word == 5 ? (actual & 0xF3u) == 1 : actual == expected[word];
                    if (!ok && wrong < 8)
                        std::printf("descriptor 0x%08x word %u: 0x%08x, expected 0x%08x\n", descriptor.address,
                                    word, actual, expected[word]);
                    wrong += !ok;
                }
            }
        }
        CHECK_EQUAL(wrong, 0);
    });

    tally::run("refined fields", [&] {
        size_t pixels = size_t(options_.width) * options_.height;
        uint64_t checksum = 0xCBF29CE484222325ull;
        bool frontdoor = pixels * 4 <= 64 * 1024 && !options_.backdoor;
        for (int pair = 0; pair < options_.pairs; pair++) {
            flowref::RefineResult expected = flowref::refine(settings_, clip_.fwd[size_t(pair)], clip_.bwd[size_t(pair)],
                                                             clip_.guides[size_t(pair)], clip_.guides[size_t(pair) + 1]);
            for (int direction = 0; direction < 2; direction++) {
                const flowref::Frame& model = direction == 0 ? expected.fwd : expected.bwd;
                uint32_t base = frame_address((direction == 0 ? 48 : 64) + pair);
                int wrong = 0;
                for (size_t i = 0; i < pixels; i++) {
                    uint32_t actual = bench_.sdram().peek(base + 4 * uint32_t(i));
                    checksum = (checksum ^ actual) * 0x100000001B3ull;
                    if (actual != model[i] && wrong < 4)
                        std::printf("pair %d %s (%zu, %zu): 0x%08x, model 0x%08x\n", pair,
                                    direction == 0 ? "fwd" : "bwd", i % size_t(options_.width),
                                    i / size_t(options_.width), actual, model[i]);
                    wrong += actual != model[i];
                }
                CHECK_EQUAL(wrong, 0);
                if (frontdoor) {
                    flowref::Frame read_back;
                    CHECK(fetch(base, pixels, read_back));
                    CHECK(read_back == model);
                }
            }
        }
        char text[32];
        std::snprintf(text, sizeof text, "0x%016" PRIx64, checksum);
        results_.add("output_checksum", text);
    });
}

// the rules of the trace chapter on both recordings of the full sequence
void FullSequence::check_recordings()
{
    struct Case {
        const char* name;
        const Recording* recording;
        const std::vector<trace::ChannelList>* lists;
        uint32_t moving, idle;
    };
    // channels 0 to 5 stream during the pairs, channel 7 writes during the
    // clip load. The output channels move only once the core has its first
    // rows, which a full-size pair (the backdoor run) reaches after the pairs
    // recording ends, so there channels 4 and 5 are not required to move.
    const uint32_t pairs_moving = options_.backdoor ? 0x0Fu : 0x3Fu;
    const Case cases[] = {{"clip", &clip_trace_, &clip_lists_, options_.backdoor ? 0u : 0x80u, 0x7F},
                          {"pairs", &pairs_trace_, &pairs_lists_, pairs_moving, 0xC0}};
    int needed[2] = {0, 0};
    auto window = [](const Recording& recording) { return trace::window_of(recording.entries, !(recording.status & 8)); };

    tally::run("trace order", [&] {
        for (const Case& item : cases) {
            trace::Faults faults(std::string("trace order, ") + item.name);
            trace::check_codes(item.recording->entries, faults);
            CHECK(item.recording->read);
            CHECK_EQUAL(faults.count(), 0);
        }
    });

    tally::run("trace dma events", [&] {
        for (size_t k = 0; k < 2; k++) {
            const Case& item = cases[k];
            trace::Faults faults(std::string("trace dma events, ") + item.name);
            int before = needed[k];
            int events = trace::check_dma(item.recording->entries, *item.lists, item.recording->lost, needed[k], faults);
            std::printf("trace dma events, %s: %d recorded, at least %d lost\n", item.name, events, needed[k] - before);
            CHECK(item.recording->read);
            CHECK_EQUAL(faults.count(), 0);
        }
    });

    tally::run("trace stalls", [&] {
        for (size_t k = 0; k < 2; k++) {
            const Case& item = cases[k];
            trace::Faults faults(std::string("trace stalls, ") + item.name);
            int before = needed[k];
            std::vector<int> stalls = trace::check_stalls(item.recording->entries, window(*item.recording),
                                                          item.recording->minimum, item.recording->lost, needed[k],
                                                          faults);
            std::printf("trace stalls, %s: starts per crossing", item.name);
            for (int count : stalls)
                std::printf(" %d", count);
            std::printf(", at least %d lost\n", needed[k] - before);
            CHECK(item.recording->read);
            CHECK_EQUAL(faults.count(), 0);
        }
    });

    tally::run("trace refresh", [&] {
        for (size_t k = 0; k < 2; k++) {
            const Case& item = cases[k];
            trace::Faults faults(std::string("trace refresh, ") + item.name);
            trace::RefreshTiming timing;
            timing.model_edges = &bench_.refresh_edges();
            timing.armed_lo = item.recording->armed_lo;
            timing.armed_hi = item.recording->armed_hi;
            int before = needed[k];
            int found = trace::check_refresh(item.recording->entries, window(*item.recording), timing,
                                             item.recording->lost, needed[k], faults);
            std::printf("trace refresh, %s: %d recorded, at least %d lost\n", item.name, found, needed[k] - before);
            CHECK(item.recording->read);
            CHECK_EQUAL(faults.count(), 0);
        }
    });

    tally::run("trace levels", [&] {
        for (size_t k = 0; k < 2; k++) {
            const Case& item = cases[k];
            trace::Faults faults(std::string("trace levels, ") + item.name);
            int before = needed[k];
            int samples = trace::check_levels(item.recording->entries, item.recording->interval, window(*item.recording),
                                              item.moving, item.idle, item.recording->lost, needed[k], faults);
            std::printf("trace levels, %s: %d samples, moving channels 0x%02X, at least %d lost\n", item.name, samples,
                        item.moving, needed[k] - before);
            CHECK(item.recording->read);
            CHECK_EQUAL(faults.count(), 0);
        }
    });

    // every event missing from a recording must be counted
    tally::run("trace lost events", [&] {
        for (size_t k = 0; k < 2; k++) {
            std::printf("trace lost events, %s: LOST_EVENTS %u, at least %d missing\n", cases[k].name,
                        cases[k].recording->lost, needed[k]);
            CHECK(uint64_t(needed[k]) <= cases[k].recording->lost);
        }
    });
}

const RegisterSequence registration(
    {"full",
     {"output_checksum", "trace_clip_checksum", "trace_pairs_checksum"},
     {{"short", "--width 64 --height 24 --pairs 2 --band-rows 8 --seed 1 --stall 0.2 --drift 100"},
      {"coverage", "--width 64 --height 24 --pairs 2 --band-rows 8 --seed 2 --stall 0.2 --drift 100"},
      {"full-size", "--width 640 --height 400 --pairs 2 --band-rows 0 --seed 1 --backdoor"}},
     [](const Options& options) { return std::make_unique<FullSequence>(options); }});

}
