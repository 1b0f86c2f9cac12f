#include "flowref/color.hpp"
#include "sequence.hpp"
#include "tally.hpp"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <map>

namespace {

// the last pairs of a full clip back to back while the display shows each refined forward field,
// with the time per pair and the SDRAM load measured against the specification's rates
class RatesSequence : public Sequence {
public:
    using Sequence::Sequence;

private:
    void body() override;

    // clip layout of the specification, one frame per 1 MB slot
    static constexpr int clip_pairs = 24;
    static constexpr uint32_t slot_bytes = 0x10'0000u;
    static uint32_t guide_slot(int guide) { return uint32_t(guide) * slot_bytes; }
    static uint32_t fwd_slot(int pair) { return uint32_t(25 + pair) * slot_bytes; }
    static uint32_t bwd_slot(int pair) { return uint32_t(49 + pair) * slot_bytes; }
    static uint32_t refined_fwd_slot(int pair) { return uint32_t(73 + pair) * slot_bytes; }
    static uint32_t refined_bwd_slot(int pair) { return uint32_t(97 + pair) * slot_bytes; }
    static uint32_t clip_list(int channel) { return 0x07F0'0000u + 0x2'0000u * uint32_t(channel); }
    static uint32_t display_list(int pair) { return clip_list(6) + 32u * uint32_t(pair); }

    int layout_errors();
    void load_rate_lists();
    void poke(uint32_t base, const flowref::Frame& frame);
    int frame_errors(const std::vector<uint32_t>& pixels, int& shown) const;

    std::vector<int> processed_;
    std::map<int, flowref::RefineResult> expected_;
    std::map<int, std::vector<uint32_t>> colors_;
};

// every buffer and list region inside the 128 MB, row aligned and apart, with the top pair processed
int RatesSequence::layout_errors()
{
    struct Region {
        uint32_t start, length;
        std::string name;
    };
    const uint32_t frame_bytes = uint32_t(options_.width * options_.height * 4);
    std::vector<Region> regions;
    for (int guide = 0; guide <= clip_pairs; guide++)
        regions.push_back({guide_slot(guide), frame_bytes, "guide " + std::to_string(guide)});
    for (int pair = 0; pair < clip_pairs; pair++) {
        std::string number = std::to_string(pair);
        regions.push_back({fwd_slot(pair), frame_bytes, "fwd " + number});
        regions.push_back({bwd_slot(pair), frame_bytes, "bwd " + number});
        regions.push_back({refined_fwd_slot(pair), frame_bytes, "refined fwd " + number});
        regions.push_back({refined_bwd_slot(pair), frame_bytes, "refined bwd " + number});
    }
    for (int channel = 0; channel < 8; channel++)
        regions.push_back({clip_list(channel), 0x2'0000u, "list " + std::to_string(channel)});
    std::sort(regions.begin(), regions.end(), [](const Region& a, const Region& b) { return a.start < b.start; });

    int errors = 0;
    uint64_t end = 0;
    uint32_t highest_frame = 0;
    for (const Region& region : regions) {
        uint64_t last = uint64_t(region.start) + region.length;
        if (region.start < end || last > SdramModel::bytes || region.start % 4096 != 0) {
            std::printf("layout: %s at 0x%08x overlaps, is not row aligned or leaves the SDRAM\n", region.name.c_str(),
                        region.start);
            errors++;
        }
        end = std::max(end, last);
        if (region.name.rfind("list", 0) != 0)
            highest_frame = std::max(highest_frame, region.start);
    }

    int top = clip_pairs - 1;
    if (std::find(processed_.begin(), processed_.end(), top) == processed_.end()) {
        std::printf("layout: the top pair %d is not processed\n", top);
        errors++;
    }
    if (highest_frame != refined_bwd_slot(top)) {
        std::printf("layout: the highest frame is not an output of the top pair\n");
        errors++;
    }
    std::printf("layout: %zu regions for %d pairs, frames up to 0x%08x, lists from 0x%08x to 0x%08" PRIx64 "\n",
                regions.size(), clip_pairs, refined_bwd_slot(top) + frame_bytes - 1, clip_list(0), end - 1);
    return errors;
}

// lists over the processed pairs, one descriptor per frame, and a display list per refined forward field
void RatesSequence::load_rate_lists()
{
    const uint32_t frame_bytes = uint32_t(options_.width * options_.height * 4);
    const uint32_t every_frame = control::owned | control::start_of_frame | control::end_of_frame;
    auto image_of = [](const std::vector<Descriptor>& list) {
        flowref::Frame image;
        for (const Descriptor& descriptor : list) {
            uint32_t words[8] = {descriptor.read_address, descriptor.write_address, descriptor.length,
                                 descriptor.next, 0, 0, descriptor.frame_tag, descriptor.control};
            image.insert(image.end(), words, words + 8);
        }
        return image;
    };

    for (int channel = 0; channel < 6; channel++) {
        std::vector<Descriptor> list;
        uint32_t where = clip_list(channel);
        for (int pair : processed_) {
            const uint32_t buffers[6] = {fwd_slot(pair), bwd_slot(pair), guide_slot(pair), guide_slot(pair + 1),
                                         refined_fwd_slot(pair), refined_bwd_slot(pair)};
            Descriptor descriptor{};
            descriptor.address = where;
            descriptor.read_address = channel < 4 ? buffers[channel] : 0;
            descriptor.write_address = channel < 4 ? 0 : buffers[channel];
            descriptor.length = frame_bytes;
            descriptor.next = where + 32;
            descriptor.frame_tag = channel == 4 ? display_list(pair) : 0x100u * uint32_t(channel) + uint32_t(pair);
            descriptor.control = every_frame;
            descriptor.pair = pair;
            list.push_back(descriptor);
            where += 32;
        }
        list.back().control |= control::end_of_chain;

        // the last next pointer names a spare, unowned descriptor
        flowref::Frame image = image_of(list);
        image.insert(image.end(), 8, 0u);
        load(clip_list(channel), image);
        lists_[channel] = list;
    }

    // ownership is not tested in display lists, so each descriptor links to itself
    std::vector<Descriptor> display;
    for (int pair = 0; pair < clip_pairs; pair++)
        display.push_back({display_list(pair), refined_fwd_slot(pair), 0, frame_bytes, display_list(pair),
                           0x600u + uint32_t(pair), every_frame, pair});
    load(display_list(0), image_of(display));
}

void RatesSequence::poke(uint32_t base, const flowref::Frame& frame)
{
    for (size_t i = 0; i < frame.size(); i++)
        bench_.sdram().poke(base + 4 * uint32_t(i), frame[i]);
}

// differing pixels of a captured display frame against the closest refined forward field
int RatesSequence::frame_errors(const std::vector<uint32_t>& pixels, int& shown) const
{
    const size_t columns = DisplayMonitor::active_columns;
    const size_t width = size_t(options_.width);
    int fewest = -1;
    shown = -1;
    if (pixels.size() != columns * DisplayMonitor::active_lines)
        return -1;
    for (const auto& candidate : colors_) {
        int wrong = 0;
        for (size_t i = 0; i < pixels.size(); i++)
            wrong += pixels[i] != candidate.second[(i / columns / 2) * width + (i % columns) / 2];
        if (fewest < 0 || wrong < fewest) {
            fewest = wrong;
            shown = candidate.first;
        }
    }
    return fewest;
}

void RatesSequence::body()
{
    settings_ = flowref::default_settings();
    settings_.width = options_.width;
    settings_.height = options_.height;
    const size_t pixels = size_t(options_.width) * options_.height;
    const uint32_t frame_bytes = uint32_t(pixels * 4);
    for (int pair = clip_pairs - options_.pairs; pair < clip_pairs; pair++)
        processed_.push_back(pair);
    const int usb_pair = clip_pairs - 1;
    const int earlier_pair = processed_.front() - 1;

    Options clip_options = options_;
    clip_options.pairs = clip_pairs;
    std::mt19937 random(options_.seed);
    clip_ = make_clip(clip_options, random);

    tally::run("clip layout", [&] { CHECK_EQUAL(layout_errors(), 0); });

    // the field of the pair before the first is on screen when the pairs start
    for (int pair = earlier_pair; pair <= processed_.back(); pair++)
        expected_[pair] = flowref::refine(settings_, clip_.fwd[size_t(pair)], clip_.bwd[size_t(pair)],
                                          clip_.guides[size_t(pair)], clip_.guides[size_t(pair) + 1]);
    for (const auto& result : expected_) {
        std::vector<uint32_t>& image = colors_[result.first];
        for (uint32_t word : result.second.fwd)
            image.push_back(flowref::flow_color(word, display_scale));
    }

    start_up();

    tally::run("clip by backdoor", [&] {
        for (int guide = 0; guide <= clip_pairs; guide++)
            if (guide != usb_pair && guide != usb_pair + 1)
                poke(guide_slot(guide), clip_.guides[size_t(guide)]);
        for (int pair = 0; pair < clip_pairs; pair++)
            if (pair != usb_pair) {
                poke(fwd_slot(pair), clip_.fwd[size_t(pair)]);
                poke(bwd_slot(pair), clip_.bwd[size_t(pair)]);
            }
        poke(refined_fwd_slot(earlier_pair), expected_[earlier_pair].fwd);
    });

    // the top pair at full size through the USB FIFO and pushed descriptors of channel 7
    tally::run("top pair over usb", [&] {
        const std::pair<uint32_t, const flowref::Frame*> frames[] = {
            {guide_slot(usb_pair), &clip_.guides[size_t(usb_pair)]},
            {guide_slot(usb_pair + 1), &clip_.guides[size_t(usb_pair) + 1]},
            {fwd_slot(usb_pair), &clip_.fwd[size_t(usb_pair)]},
            {bwd_slot(usb_pair), &clip_.bwd[size_t(usb_pair)]}};
        double start_us = bench_.now_us();
        for (const auto& frame : frames)
            load(frame.first, *frame.second);
        double took_us = bench_.now_us() - start_us;
        int wrong = 0;
        for (const auto& frame : frames)
            for (size_t i = 0; i < pixels; i++)
                wrong += bench_.sdram().peek(frame.first + 4 * uint32_t(i)) != (*frame.second)[i];
        CHECK_EQUAL(wrong, 0);
        std::printf("usb load: pair %d, %u bytes in %.1f us, %.1f MB/s\n", usb_pair, 4 * frame_bytes, took_us,
                    4.0 * frame_bytes / took_us);
    });

    tally::run("lists and core setup", [&] {
        load_rate_lists();
        program_core(settings_);
    });

    // channel 6 starts on the earlier field, and the display is enabled shortly before line 0
    tally::run("display start", [&] {
        host_.write(address::color_scale, display_scale);
        host_.write(address::channel(6, address::dma_next), display_list(earlier_pair));
        host_.write(address::channel(6, address::dma_control), 1);
        bench_.pix_speedup(64);
        bool reached = bench_.run_until(
            [&] { return bench_.display().locked() && bench_.display().line() == 770; }, 2000);
        bench_.pix_speedup(1);
        CHECK(reached);
        host_.write(address::display_control, 1);
        bench_.display().capture(0, DisplayMonitor::active_lines);
        CHECK(wait_until([&] { return bench_.display().line() == 0; }, 60 * line_us));
    });

    // pairs back to back under the display until the top pair has been on screen for a whole frame, which
    // must happen within three refreshes of its end
    const double frame_us = DisplayMonitor::columns * DisplayMonitor::lines / 71.0;
    struct Shown {
        int pair, wrong;
        double at_us;
    };
    std::vector<Shown> frames;
    std::vector<double> completed_us;
    double start_us = 0;
    uint64_t read_words = 0, write_words = 0;
    std::vector<uint32_t> channel_bytes(6, 0);
    tally::run("frame pairs under the display", [&] {
        for (int channel = 0; channel < 6; channel++) {
            channel_bytes[size_t(channel)] = host_.read(address::channel(channel, address::dma_byte_count));
            host_.write(address::channel(channel, address::dma_next), clip_list(channel));
        }
        start_us = bench_.now_us();
        read_words = bench_.sdram().counts().read_words;
        write_words = bench_.sdram().counts().write_words;
        bench_.run_mem_meter(true);
        for (int channel : {4, 5, 0, 1, 2, 3})
            host_.write(address::channel(channel, address::dma_control), 1);

        // a frame is classified as soon as it is captured, and the window closes with the last pair
        uint64_t calls = 0;
        bool done = bench_.run_until(
            [&] {
                if (++calls % 256 != 0)
                    return false;
                if (bench_.display().captured()) {
                    int pair = -1;
                    int wrong = frame_errors(bench_.display().pixels(), pair);
                    frames.push_back({pair, wrong, bench_.now_us()});
                    bench_.display().capture(0, DisplayMonitor::active_lines);
                }
                size_t next = completed_us.size();
                if (next < processed_.size() && (bench_.sdram().peek(lists_[4][next].address + 0x14) &
                                                 bench_.sdram().peek(lists_[5][next].address + 0x14) & 1)) {
                    completed_us.push_back(bench_.now_us());
                    if (completed_us.size() == processed_.size()) {
                        bench_.run_mem_meter(false);
                        read_words = bench_.sdram().counts().read_words - read_words;
                        write_words = bench_.sdram().counts().write_words - write_words;
                    }
                }
                bool top_shown = !frames.empty() && frames.back().pair == processed_.back();
                bool given_up = completed_us.size() == processed_.size() &&
                                bench_.now_us() > completed_us.back() + 3 * frame_us;
                return (completed_us.size() == processed_.size() && top_shown) || given_up || bench_.failed();
            },
            400'000);
        CHECK(done);
        CHECK_EQUAL(completed_us.size(), processed_.size());
        for (int channel = 0; channel < 6; channel++)
            channel_bytes[size_t(channel)] =
                host_.read(address::channel(channel, address::dma_byte_count)) - channel_bytes[size_t(channel)];
    });

    tally::run("time per frame pair", [&] {
        double previous = start_us;
        for (size_t i = 0; i < completed_us.size(); i++) {
            double took = completed_us[i] - previous;
            std::printf("pair %d done %.1f us after the start, %.1f us after the pair before\n", processed_[i],
                        completed_us[i] - start_us, took);
            CHECK(took <= 1e6 / 30);
            results_.add("pair_" + std::to_string(processed_[i]) + "_us", uint64_t(took));
            previous = completed_us[i];
        }
        uint32_t cycles = host_.read(address::core + address::frame_cycles);
        std::printf("FRAME_CYCLES %u (%.1f us of the core clock)\n", cycles, cycles / 50.0);
        results_.add("frame_cycles", cycles);
    });

    // one whole field at every refresh, in order, none of them an underrun
    tally::run("display under load", [&] {
        std::string shown;
        int wrong_frames = 0, late_frames = 0;
        for (size_t i = 0; i < frames.size(); i++) {
            shown += (shown.empty() ? "" : ",") + std::to_string(frames[i].pair);
            if (frames[i].wrong != 0) {
                std::printf("display frame at %.1f us: %d pixels differ from the refined forward field of pair %d\n",
                            frames[i].at_us, frames[i].wrong, frames[i].pair);
                wrong_frames++;
            }
            if (i > 0 && (std::abs(frames[i].at_us - frames[i - 1].at_us - frame_us) > line_us ||
                          frames[i].pair < frames[i - 1].pair))
                late_frames++;
        }
        std::printf("display: %zu whole frames one refresh apart, fields of pairs %s\n", frames.size(), shown.c_str());
        CHECK_EQUAL(wrong_frames, 0);
        CHECK_EQUAL(late_frames, 0);
        CHECK(frames.size() >= processed_.size() + 1);
        CHECK(!frames.empty() && frames.back().pair == processed_.back());
        CHECK_EQUAL(host_.read(address::underrun_count), 0u);
        CHECK_EQUAL(host_.read(address::display_status) & 1u, 0u);
        CHECK_EQUAL(bench_.display().errors(), 0u);
        report_video();
        results_.add("display_sequence", shown);
    });

    // The display fetches one frame per refresh, and the pairs account for the rest of the pin traffic.
    // Data counts words at the SDRAM pins, so efficiency is the share of busy cycles that carry data.
    tally::run("sdram load", [&] {
        const Bench::MemMeter& meter = bench_.mem_meter();
        CHECK(meter.probed);
        double window_us = completed_us.empty() ? 0 : completed_us.back() - start_us;
        uint64_t words = read_words + write_words;
        double bytes = 4.0 * double(words);
        double busy_share = meter.cycles ? double(meter.busy) / double(meter.cycles) : 0;
        double data_share = meter.cycles ? double(words) / double(meter.cycles) : 0;
        double efficiency = meter.busy ? double(words) / double(meter.busy) : 0;
        std::printf("sdram over %.1f us: %" PRIu64 " words read and %" PRIu64 " written, %.1f MB/s, busy in %.1f%% "
                    "and carrying data in %.1f%% of %" PRIu64 " mem cycles, %.1f%% of busy cycles with data\n",
                    window_us, read_words, write_words, window_us > 0 ? bytes / window_us : 0, 100 * busy_share,
                    100 * data_share, meter.cycles, 100 * efficiency);

        double refresh_hz = 71e6 / (DisplayMonitor::columns * DisplayMonitor::lines);
        double display_bytes = window_us * 1e-6 * refresh_hz * frame_bytes;
        double pair_bytes = (bytes - display_bytes) / double(processed_.size());
        double required = (30 * pair_bytes + refresh_hz * frame_bytes) / 1e6;
        double busy_required = efficiency > 0 ? required / (500 * efficiency) : 1;
        std::printf("channels 0 to 5 moved %u, %u, %u, %u, %u and %u bytes; %.0f bytes per pair at the pins besides "
                    "the display; at 30 pairs/s and %.2f Hz the load is %.1f MB/s (%.1f%% of the 500 MB/s peak), "
                    "busy %.1f%% of the time at the measured efficiency\n",
                    channel_bytes[0], channel_bytes[1], channel_bytes[2], channel_bytes[3], channel_bytes[4],
                    channel_bytes[5], pair_bytes, refresh_hz, required, required / 5, 100 * busy_required);
        CHECK(required <= 350);
        CHECK(efficiency >= 0.70);
        results_.add("sdram_words", words);
    });

    tally::run("refined fields", [&] {
        uint64_t checksum = 0xCBF29CE484222325ull;
        for (int pair : processed_) {
            for (int direction = 0; direction < 2; direction++) {
                const flowref::Frame& model = direction == 0 ? expected_[pair].fwd : expected_[pair].bwd;
                uint32_t base = direction == 0 ? refined_fwd_slot(pair) : refined_bwd_slot(pair);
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
            }
        }
        CHECK_EQUAL(unfinished_descriptors(), 0);
        char text[32];
        std::snprintf(text, sizeof text, "0x%016" PRIx64, checksum);
        results_.add("output_checksum", text);
    });
}

const RegisterSequence registration(
    {"rates",
     {"output_checksum", "display_sequence", "frame_cycles", "sdram_words"},
     {{"full-size", "--width 640 --height 400 --pairs 3 --band-rows 0 --seed 1"}},
     [](const Options& options) { return std::make_unique<RatesSequence>(options); }});

}
