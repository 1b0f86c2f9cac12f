#include "sequence.hpp"

#include "flowref/color.hpp"
#include "tally.hpp"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <map>

std::vector<SequenceType>& sequence_types()
{
    static std::vector<SequenceType> types;
    return types;
}

Clip make_clip(const Options& options, std::mt19937& random)
{
    int width = options.width;
    int height = options.height;
    Clip clip;

    struct Motion { int background_u, background_v, object_u, object_v; };
    const Motion motions[] = {{20, -12, -40, 24}, {0, 128, 56, -130}, {-33, 7, 129, 0}, {5, -128, 0, 16}};

    int size = std::max(4, std::min(width, height) / 3);
    int object_x = width / 3;
    int object_y = height / 4;
    int background_x = 0;
    int background_y = 0;
    auto texture = [&](int x, int y, uint32_t salt) {
        uint32_t value = uint32_t(x) * 0x9E3779B1u ^ uint32_t(y) * 0x85EBCA77u ^ salt;
        value ^= value >> 15;
        value *= 0x2C1B3C6Du;
        value ^= value >> 12;
        return value;
    };

    for (int frame = 0; frame <= options.pairs; frame++) {
        flowref::Frame guide(size_t(width) * height);
        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                bool inside = x >= object_x && x < object_x + size && y >= object_y && y < object_y + size;
                uint32_t noise = inside ? texture(x - object_x, y - object_y, 77) : texture(x - background_x, y - background_y, 5);
                uint32_t base = inside ? 0xC83020u : 0x3070A0u;
                uint32_t word = 0;
                for (int shift : {16, 8, 0}) {
                    int channel = int((base >> shift) & 0xFF) + int((noise >> shift) & 0x1F) - 16;
                    word |= uint32_t(std::clamp(channel, 0, 255)) << shift;
                }
                guide[size_t(y) * width + x] = word;
            }
        }
        clip.guides.push_back(guide);

        if (frame == options.pairs)
            break;
        const Motion& motion = motions[frame % 4];
        // exactly eight rows stays exact, so the limit case reaches the core
        auto noisy = [&](int value) {
            if (value == 128 || value == -128)
                return value;
            int noise = int(random() % 7) - 3;
            if (random() % 100 == 0)
                noise += int(random() % 401) - 200;
            return value + noise;
        };
        auto word = [](int u, int v) { return (uint32_t(u & 0x7FFF) << 17) | (uint32_t(v & 0x7FFF) << 2); };

        int next_object_x = object_x + motion.object_u / 16;
        int next_object_y = object_y + motion.object_v / 16;
        flowref::Frame fwd(size_t(width) * height), bwd(size_t(width) * height);
        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                bool inside = x >= object_x && x < object_x + size && y >= object_y && y < object_y + size;
                bool inside_next = x >= next_object_x && x < next_object_x + size && y >= next_object_y &&
                                   y < next_object_y + size;
                int u = inside ? motion.object_u : motion.background_u;
                int v = inside ? motion.object_v : motion.background_v;
                fwd[size_t(y) * width + x] = word(noisy(u), noisy(v)) | (random() & 3);
                u = inside_next ? motion.object_u : motion.background_u;
                v = inside_next ? motion.object_v : motion.background_v;
                bwd[size_t(y) * width + x] = word(noisy(-u), noisy(-v)) | (random() & 3);
            }
        }
        clip.fwd.push_back(fwd);
        clip.bwd.push_back(bwd);
        object_x = next_object_x;
        object_y = next_object_y;
        background_x += motion.background_u / 16;
        background_y += motion.background_v / 16;
    }
    return clip;
}

int Sequence::run()
{
    results_.add("view", options_.view);
    results_.add("size", std::to_string(options_.width) + "x" + std::to_string(options_.height));
    results_.add("pairs", uint64_t(options_.pairs));
    results_.add("seed", uint64_t(options_.seed));
    body();

    bench_.report_errors();
    CHECK(!bench_.failed());
    const auto& counts = bench_.sdram().counts();
    std::printf("sdram: %" PRIu64 " activates, %" PRIu64 " reads, %" PRIu64 " writes, %" PRIu64
                " refreshes, at most %d refreshes owed\n",
                counts.activates, counts.reads, counts.writes, counts.refreshes, counts.most_refreshes_owed);
    std::printf("simulated %.1f us\n", bench_.now_us());
    results_.add("simulated_us", std::to_string(int64_t(bench_.now_us())));
    results_.write(options_.results);
    return tally::finish();
}

void Sequence::start_up()
{
    tally::run("reset and identification", [&] {
        bench_.run_for(5);
        identify();
    });

    tally::run("sdram initialization", [&] {
        CHECK(bench_.run_until([&] { return bench_.sdram().initialized(); }, 200));
    });
}

void Sequence::prepare_clip()
{
    settings_ = options_.settings.empty() ? flowref::default_settings() : flowref::load_settings(options_.settings);
    settings_.width = options_.width;
    settings_.height = options_.height;
    std::mt19937 random(options_.seed);
    clip_ = make_clip(options_, random);
}

// guides through pushed descriptors of channel 7
void Sequence::load_guides()
{
    for (int frame = 0; frame <= options_.pairs; frame++)
        load(frame_address(frame), clip_.guides[size_t(frame)]);
}

void Sequence::load_fields()
{
    for (int pair = 0; pair < options_.pairs; pair++) {
        load(frame_address(16 + pair), clip_.fwd[size_t(pair)]);
        load(frame_address(32 + pair), clip_.bwd[size_t(pair)]);
    }
}

void Sequence::identify()
{
    uint32_t id = 0;
    CHECK_EQUAL(host_.read_register(address::sys_id, id), 0);
    CHECK_EQUAL(id, 0x464C5250u);
    uint32_t version = host_.read(address::sys_version);
    CHECK_EQUAL(version, 0x00010000u);
    host_.write(address::sys_scratch, 0xA5C30F96u);
    CHECK_EQUAL(host_.read(address::sys_scratch), 0xA5C30F96u);

    uint32_t data = 0x1234;
    CHECK_EQUAL(host_.read_register(address::unmapped, data), 1);
    CHECK_EQUAL(data, 0u);
    CHECK(host_.unknown_opcode(0x5A));
    results_.add("sys_id", hex(id));
}

void Sequence::load(uint32_t base, const flowref::Frame& frame)
{
    if (options_.backdoor) {
        for (size_t i = 0; i < frame.size(); i++)
            bench_.sdram().poke(base + 4 * uint32_t(i), frame[i]);
        return;
    }
    std::vector<uint64_t> words((frame.size() + 1) / 2, 0);
    for (size_t i = 0; i < frame.size(); i++)
        words[i / 2] |= uint64_t(frame[i]) << (32 * (i % 2));
    push(address::push_write, base, uint32_t(words.size() * 8), control::owned | control::to_memory);
    CHECK_EQUAL(host_.stream_out(words), 0);
    wait_push(uint32_t(words.size() * 8));
}

bool Sequence::fetch(uint32_t base, size_t count, flowref::Frame& frame)
{
    push(address::push_read, base, uint32_t(count * 4), control::owned);
    std::vector<uint64_t> words;
    if (!host_.stream_in(uint32_t((count + 1) / 2), words))
        return false;
    frame.assign(count, 0);
    for (size_t i = 0; i < count; i++)
        frame[i] = uint32_t(words[i / 2] >> (32 * (i % 2)));
    wait_push(uint32_t(count * 4));
    return true;
}

void Sequence::push(uint32_t address_register, uint32_t address, uint32_t length, uint32_t control_word)
{
    host_.write(address::channel(7, address::push_read), address_register == address::push_read ? address : 0);
    host_.write(address::channel(7, address::push_write), address_register == address::push_write ? address : 0);
    host_.write(address::channel(7, address::push_length), length);
    host_.write(address::channel(7, address::push_control), control_word);
    pushed_++;
}

// completion is judged by the channel's descriptor count, then the push status is checked
void Sequence::wait_push(uint32_t length)
{
    uint32_t count = 0;
    bool done = bench_.run_until(
        [&] {
            count = host_.read(address::channel(7, address::dma_desc_count));
            return count >= pushed_ || bench_.failed();
        },
        200 + length * 0.05);
    CHECK(done);
    CHECK_EQUAL(count, pushed_);
    uint32_t status = host_.read(address::channel(7, address::push_status));
    CHECK_EQUAL(status & 0xF2u, 0u);
    CHECK_EQUAL(host_.read(address::channel(7, address::push_actual)), length);
}

// frames written by a list on channel 7 fed from one stream-out packet
void Sequence::load_list(const std::vector<std::pair<uint32_t, const flowref::Frame*>>& frames)
{
    uint32_t where = list_address(7);
    list7_.clear();
    std::vector<uint64_t> words;
    flowref::Frame image;
    for (size_t k = 0; k < frames.size(); k++) {
        const flowref::Frame& frame = *frames[k].second;
        Descriptor descriptor{};
        descriptor.address = where;
        descriptor.write_address = frames[k].first;
        descriptor.length = uint32_t((frame.size() + 1) / 2 * 8);
        descriptor.next = where + 32;
        descriptor.frame_tag = 0x700u + uint32_t(k);
        descriptor.control = control::owned | control::to_memory;
        if (k + 1 == frames.size())
            descriptor.control |= control::end_of_chain;
        uint32_t fields[8] = {0, descriptor.write_address, descriptor.length, descriptor.next, 0, 0,
                              descriptor.frame_tag, descriptor.control};
        image.insert(image.end(), fields, fields + 8);
        list7_.push_back(descriptor);
        where += 32;
        size_t base = words.size();
        words.resize(base + (frame.size() + 1) / 2, 0);
        for (size_t i = 0; i < frame.size(); i++)
            words[base + i / 2] |= uint64_t(frame[i]) << (32 * (i % 2));
    }
    load(list_address(7), image);

    host_.write(address::channel(7, address::dma_next), list_address(7));
    host_.write(address::channel(7, address::dma_control), 1);
    CHECK_EQUAL(host_.stream_out(words), 0);
    bool done = wait_until(
        [&] {
            for (const Descriptor& descriptor : list7_)
                if ((bench_.sdram().peek(descriptor.address + 0x14) & 3) != 1)
                    return false;
            return true;
        },
        200);
    CHECK(done);
    host_.write(address::channel(7, address::dma_control), 0);
    pushed_ += uint32_t(list7_.size());
    CHECK_EQUAL(host_.read(address::channel(7, address::dma_desc_count)), pushed_);
    for (const Descriptor& descriptor : list7_) {
        CHECK_EQUAL(bench_.sdram().peek(descriptor.address + 0x10), descriptor.length);
        CHECK_EQUAL(bench_.sdram().peek(descriptor.address + 0x1C) & control::owned, 0u);
    }
}

// lists for channels 0 to 5, one descriptor per row band
void Sequence::build_lists()
{
    int width = options_.width;
    int height = options_.height;
    int band = options_.band_rows == 0 ? height : std::min(options_.band_rows, height);

    for (int channel = 0; channel < 6; channel++) {
        std::vector<Descriptor> list;
        uint32_t where = list_address(channel);
        for (int pair = 0; pair < options_.pairs; pair++) {
            int slot = 0;
            switch (channel) {
            case 0: slot = 16 + pair; break;
            case 1: slot = 32 + pair; break;
            case 2: slot = pair; break;
            case 3: slot = pair + 1; break;
            case 4: slot = 48 + pair; break;
            default: slot = 64 + pair; break;
            }
            for (int row = 0; row < height; row += band) {
                int rows = std::min(band, height - row);
                uint32_t data = frame_address(slot) + uint32_t(row * width * 4);
                Descriptor descriptor{};
                descriptor.address = where;
                descriptor.read_address = channel < 4 ? data : 0;
                descriptor.write_address = channel < 4 ? 0 : data;
                descriptor.length = uint32_t(rows * width * 4);
                descriptor.next = where + 32;
                descriptor.frame_tag = channel == 4 ? display_list_address() : 0x100u * uint32_t(channel) + uint32_t(pair);
                descriptor.control = control::owned;
                if (row == 0)
                    descriptor.control |= control::start_of_frame;
                if (row + rows == height)
                    descriptor.control |= control::end_of_frame;
                descriptor.pair = pair;
                list.push_back(descriptor);
                where += 32;
            }
        }
        list.back().control |= control::end_of_chain;

        // the last next pointer names a spare, unowned descriptor
        std::vector<uint32_t> image;
        for (const Descriptor& descriptor : list) {
            uint32_t words[8] = {descriptor.read_address, descriptor.write_address, descriptor.length,
                                 descriptor.next, 0, 0, descriptor.frame_tag, descriptor.control};
            image.insert(image.end(), words, words + 8);
        }
        image.insert(image.end(), 8, 0u);
        load(list_address(channel), image);
        lists_[channel] = list;
    }
}

void Sequence::program_core(const flowref::Settings& settings)
{
    host_.write(address::core_run, 1);
    CHECK_EQUAL(host_.read(address::core + address::core_id), 0x464C5752u);
    host_.write(address::core + address::width, uint32_t(settings.width));
    host_.write(address::core + address::height, uint32_t(settings.height));
    host_.write(address::core + address::threshold, settings.threshold);
    host_.write(address::core + address::fail_factor, settings.fail_factor);
    for (uint32_t i = 0; i < 766; i++)
        host_.write(address::core + address::range + 4 * i, settings.range[i]);

    for (uint32_t offset : {address::width, address::height, address::threshold, address::fail_factor}) {
        uint32_t value = host_.read(address::core + offset);
        record_register(address::core + offset, value);
    }
    CHECK_EQUAL(host_.read(address::core + address::width), uint32_t(settings.width));
    CHECK_EQUAL(host_.read(address::core + address::height), uint32_t(settings.height));
    CHECK_EQUAL(host_.read(address::core + address::threshold), uint32_t(settings.threshold));
    CHECK_EQUAL(host_.read(address::core + address::fail_factor), uint32_t(settings.fail_factor));
    CHECK_EQUAL(host_.read(address::core + address::range + 4 * 765), uint32_t(settings.range[765]));
    host_.write(address::core + address::core_control, 1);
}

void Sequence::program_registers()
{
    host_.write(address::core + address::width, uint32_t(settings_.width));
    host_.write(address::core + address::height, uint32_t(settings_.height));
    host_.write(address::core + address::threshold, settings_.threshold);
    host_.write(address::core + address::fail_factor, settings_.fail_factor);
    host_.write(address::core + address::core_control, 1);
}

// sys reset, core reset, fresh lists
void Sequence::rearm()
{
    host_.write(address::reset_pulse, 2);
    CHECK(wait_reset_clear(2));
    host_.write(address::reset_pulse, 4);
    CHECK(wait_reset_clear(4));
    pushed_ = 0;
    program_registers();
    build_lists();
    clear_outputs();
}

void Sequence::clear_outputs()
{
    size_t pixels = size_t(options_.width) * options_.height;
    for (int pair = 0; pair < options_.pairs; pair++)
        for (int slot : {48 + pair, 64 + pair})
            for (size_t i = 0; i < pixels; i++)
                bench_.sdram().poke(frame_address(slot) + 4 * uint32_t(i), 0xDEADBEEFu);
}

void Sequence::start_pairs()
{
    for (int channel = 0; channel < 6; channel++)
        host_.write(address::channel(channel, address::dma_next), list_address(channel));
    for (int channel : {4, 5, 0, 1, 2, 3})
        host_.write(address::channel(channel, address::dma_control), 1);
}

bool Sequence::wait_until(const std::function<bool()>& done, double timeout_us)
{
    return bench_.run_until([&] { return done() || bench_.failed(); }, timeout_us) && !bench_.failed();
}

uint32_t Sequence::outputs_done()
{
    return host_.read(address::channel(4, address::dma_desc_count));
}

// last output descriptors done
bool Sequence::wait_outputs()
{
    double budget = 400 + 0.2 * options_.pairs * options_.width * (options_.height + 11);
    return wait_until(
        [&] {
            uint32_t fwd = bench_.sdram().peek(lists_[4].back().address + 0x14);
            uint32_t bwd = bench_.sdram().peek(lists_[5].back().address + 0x14);
            return (fwd & 3u) == 1 && (bwd & 3u) == 1;
        },
        budget);
}

bool Sequence::wait_reset_clear(uint32_t bits)
{
    return wait_until([&] { return (host_.read(address::reset_status) & bits) == 0; }, 500);
}

int Sequence::refined_errors()
{
    size_t pixels = size_t(options_.width) * options_.height;
    int wrong = 0;
    for (int pair = 0; pair < options_.pairs; pair++) {
        flowref::RefineResult expected = flowref::refine(settings_, clip_.fwd[size_t(pair)], clip_.bwd[size_t(pair)],
                                                         clip_.guides[size_t(pair)], clip_.guides[size_t(pair) + 1]);
        for (int direction = 0; direction < 2; direction++) {
            const flowref::Frame& model = direction == 0 ? expected.fwd : expected.bwd;
            uint32_t base = frame_address((direction == 0 ? 48 : 64) + pair);
            for (size_t i = 0; i < pixels; i++) {
                uint32_t actual = bench_.sdram().peek(base + 4 * uint32_t(i));
                if (actual != model[i] && wrong < 4)
                    std::printf("pair %d %s (%zu, %zu): 0x%08x, model 0x%08x\n", pair, direction == 0 ? "fwd" : "bwd",
                                i % size_t(options_.width), i / size_t(options_.width), actual, model[i]);
                wrong += actual != model[i];
            }
        }
    }
    return wrong;
}

// lists 0 to 5 done and handed back
int Sequence::unfinished_descriptors()
{
    int unfinished = 0;
    for (int channel = 0; channel < 6; channel++) {
        for (const Descriptor& descriptor : lists_[channel]) {
            uint32_t actual = bench_.sdram().peek(descriptor.address + 0x10);
            uint32_t status = bench_.sdram().peek(descriptor.address + 0x14);
            uint32_t control_word = bench_.sdram().peek(descriptor.address + 0x1C);
            bool ok = (status & 0xF3u) == 1 && actual == descriptor.length && !(control_word & control::owned);
            if (!ok && unfinished < 8)
                std::printf("descriptor 0x%08x (channel %d): actual %u of %u, status 0x%08x, control 0x%08x\n",
                            descriptor.address, channel, actual, descriptor.length, status, control_word);
            unfinished += !ok;
        }
    }
    return unfinished;
}

// write-back before ownership, ownership only once both outputs finished the pair
int Sequence::ownership_violations()
{
    int violations = 0;
    std::vector<bool> pair_done(size_t(options_.pairs), true);
    for (int channel : {4, 5})
        for (const Descriptor& descriptor : lists_[channel])
            if (!(bench_.sdram().peek(descriptor.address + 0x14) & 1))
                pair_done[size_t(descriptor.pair)] = false;

    for (int channel = 0; channel < 6; channel++) {
        for (const Descriptor& descriptor : lists_[channel]) {
            uint32_t actual = bench_.sdram().peek(descriptor.address + 0x10);
            uint32_t status = bench_.sdram().peek(descriptor.address + 0x14);
            uint32_t control_word = bench_.sdram().peek(descriptor.address + 0x1C);
            bool owned = control_word & control::owned;
            bool problem = false;
            if (!owned && !(status & 1))
                problem = true;
            if (!owned && !pair_done[size_t(descriptor.pair)])
                problem = true;
            if ((status & 1) && actual != descriptor.length)
                problem = true;
            if (status & 2)
                problem = true;
            if (problem && violations < 8)
                std::printf("descriptor 0x%08x (channel %d, pair %d): actual %u of %u, status 0x%08x, control 0x%08x\n",
                            descriptor.address, channel, descriptor.pair, actual, descriptor.length, status,
                            control_word);
            violations += problem;
        }
    }
    return violations;
}

void Sequence::configure_trace(uint32_t trigger_code, uint32_t depth, uint32_t interval, uint32_t hold, Recording& recording)
{
    recording = Recording();
    recording.depth = depth;
    recording.interval = interval;
    const std::pair<uint32_t, uint32_t> settings[] = {{address::trigger_code, trigger_code},
                                                      {address::trigger_mask, 0xFFFF},
                                                      {address::pretrigger_depth, depth},
                                                      {address::sample_interval, interval},
                                                      {address::trigger_hold, hold}};
    for (const auto& setting : settings)
        CHECK_EQUAL(host_.write_register(setting.first, setting.second), 0);
    for (const auto& setting : settings)
        CHECK_EQUAL(host_.read(setting.first), setting.second);
    recording.minimum = host_.read(address::stall_minimum);
    CHECK_EQUAL(recording.minimum, stall_minimum_reset);
}

// sent raw, so the sys edges at its last byte and at its reply bound the cycle before timestamp 0
void Sequence::arm_trace(uint32_t control_word, Recording& recording)
{
    auto& replies = bench_.usb().received();
    CHECK(replies.empty());
    std::vector<uint8_t> packet{0x01};
    for (uint32_t value : {address::trace_control, control_word})
        for (int i = 0; i < 4; i++)
            packet.push_back(uint8_t(value >> (8 * i)));
    bench_.usb().send(packet);
    CHECK(wait_until([&] { return bench_.usb().pending() == 0; }, 100));
    recording.armed_lo = bench_.sys_edges();
    CHECK(wait_until([&] { return replies.size() >= 2; }, 100));
    recording.armed_hi = bench_.sys_edges();
    CHECK_EQUAL(replies.size(), size_t(2));
    if (replies.size() == 2) {
        CHECK_EQUAL(replies[0], 0x81);
        CHECK_EQUAL(replies[1], 0);
    }
    replies.clear();
}

bool Sequence::wait_trace_done(double timeout_us)
{
    return wait_until([&] { return (host_.read(address::trace_status) & 4) != 0; }, timeout_us);
}

// every entry from logical index 0, three reads each, sent in batches without USB stalls
void Sequence::read_trace(Recording& recording)
{
    recording.status = host_.read(address::trace_status);
    recording.count = host_.read(address::entry_count);
    recording.trigger = host_.read(address::trigger_index);
    recording.lost = host_.read(address::lost_events);
    recording.entries.clear();
    CHECK(recording.count <= 4096);
    if (recording.count > 4096)
        return;
    host_.write(address::read_index, 0);

    bench_.usb().set_stall_share(0);
    auto& replies = bench_.usb().received();
    const uint32_t batch = 128;
    bool ok = true;
    for (uint32_t at = 0; at < recording.count && ok; at += batch) {
        uint32_t entries = std::min(batch, recording.count - at);
        std::vector<uint8_t> bytes;
        for (uint32_t i = 0; i < entries; i++)
            for (uint32_t where : {address::read_data0, address::read_data1, address::read_data2}) {
                bytes.push_back(0x02);
                for (int k = 0; k < 4; k++)
                    bytes.push_back(uint8_t(where >> (8 * k)));
            }
        bench_.usb().send(bytes);
        size_t length = 18 * size_t(entries);
        ok = wait_until([&] { return replies.size() >= length; }, 50 + entries);
        ok = ok && replies.size() == length;
        for (uint32_t i = 0; i < entries && ok; i++) {
            uint32_t words[3];
            for (int k = 0; k < 3; k++) {
                size_t base = 18 * size_t(i) + 6 * size_t(k);
                ok &= replies[base] == 0x82 && replies[base + 1] == 0;
                words[k] = uint32_t(replies[base + 2]) | uint32_t(replies[base + 3]) << 8 |
                           uint32_t(replies[base + 4]) << 16 | uint32_t(replies[base + 5]) << 24;
            }
            ok &= words[2] < 0x100;
            TraceEntry entry;
            entry.code = words[0] >> 24;
            entry.payload = words[0] & 0xFFFFFF;
            entry.timestamp = words[1];
            entry.source = words[2] & 0xFF;
            recording.entries.push_back(entry);
        }
        replies.clear();
    }
    bench_.usb().set_stall_share(options_.stall);
    CHECK(ok);
    CHECK_EQUAL(host_.read(address::read_index), recording.count % 4096);
    recording.read = ok;

    uint64_t checksum = 0xCBF29CE484222325ull;
    for (const TraceEntry& entry : recording.entries)
        for (uint32_t word : {entry.source, entry.timestamp, entry.code << 24 | entry.payload})
            checksum = (checksum ^ word) * 0x100000001B3ull;
    recording.checksum = checksum;
}

void Sequence::report_recording(const char* name, const Recording& recording)
{
    std::map<std::string, int> kinds;
    for (const TraceEntry& entry : recording.entries) {
        std::string kind = "level";
        if (entry.source < 8)
            kind = "dma";
        else if (entry.source < 16)
            kind = entry.code < 0x30 ? "stall" : entry.code == trace::refresh ? "refresh" : "control";
        else if (entry.source == trace::marker_source)
            kind = "marker";
        kinds[kind]++;
    }
    std::printf("%s: TRACE_STATUS 0x%02x, ENTRY_COUNT %u, TRIGGER_INDEX %u, LOST_EVENTS %u, last timestamp %u,",
                name, recording.status, recording.count, recording.trigger, recording.lost,
                recording.entries.empty() ? 0u : recording.entries.back().timestamp);
    for (const auto& kind : kinds)
        std::printf(" %s %d", kind.first.c_str(), kind.second);
    std::printf("\n");
    char text[32];
    std::snprintf(text, sizeof text, "0x%016" PRIx64, recording.checksum);
    std::string key = std::string("trace_") + name;
    results_.add(key + "_checksum", text);
    results_.add(key + "_entries", uint64_t(recording.count));
    results_.add(key + "_status", hex(recording.status));
}

trace::ChannelList Sequence::channel_list(uint32_t channel, const std::vector<Descriptor>& descriptors)
{
    trace::ChannelList list;
    list.channel = channel;
    for (const Descriptor& descriptor : descriptors) {
        list.addresses.push_back(descriptor.address);
        list.lengths.push_back(descriptor.length);
    }
    return list;
}

void Sequence::record_register(uint32_t where, uint32_t value)
{
    results_.add("register " + hex(where), hex(value));
}

// the first source lines come from rows of the pair 0 forward field, the rest from one filler buffer
void Sequence::load_display_list()
{
    const uint32_t line_bytes = 2560;
    int shown = (options_.display_lines + 1) / 2;
    uint32_t where = display_list_address();
    flowref::Frame image;
    auto add = [&](uint32_t read_address, uint32_t length, uint32_t control_word) {
        uint32_t words[8] = {read_address, 0, length, where + 32, 0, 0, 0x600, control_word};
        image.insert(image.end(), words, words + 8);
        where += 32;
    };
    display_lines_.clear();
    for (int line = 0; line < shown; line++) {
        uint32_t read_address = frame_address(16) + uint32_t(line * options_.width * 4);
        uint32_t control_word = control::owned;
        if (line == 0)
            control_word |= control::start_of_frame;
        if (line == 399)
            control_word |= control::end_of_frame;
        add(read_address, line_bytes, control_word);
        display_lines_.push_back(read_address);
    }
    if (shown < 400)
        add(frame_address(96), line_bytes * uint32_t(400 - shown), control::owned | control::end_of_frame);
    load(display_list_address(), image);
    display_image_ = image;
}

// channel 6 on the display list from RUN, the raster moved on, then ENABLE and a band from line 0
void Sequence::show_band(int lines)
{
    load_display_list();
    host_.write(address::color_scale, display_scale);
    CHECK_EQUAL(host_.read(address::color_scale), display_scale);
    host_.write(address::channel(6, address::dma_next), display_list_address());
    host_.write(address::channel(6, address::dma_control), 1);

    const int start_line = 770;
    bench_.pix_speedup(64);
    bool reached =
        bench_.run_until([&] { return bench_.display().locked() && bench_.display().line() == start_line; }, 1000);
    bench_.pix_speedup(1);
    CHECK(reached);
    if (!reached)
        return;

    host_.write(address::display_control, 1);
    int line = bench_.display().line();
    CHECK(line >= start_line && line < 790);
    bench_.display().capture(0, lines);
    CHECK(wait_until([&] { return bench_.display().captured(); },
                     (DisplayMonitor::lines - start_line + lines + 4) * line_us));
    CHECK_EQUAL(display_errors(lines, display_scale), 0);
    CHECK_EQUAL(bench_.display().errors(), 0u);
    report_video();
}

// captured lines against the color coding of the words channel 6 read
int Sequence::display_errors(int lines, uint32_t scale)
{
    const std::vector<uint32_t>& pixels = bench_.display().pixels();
    const int columns = DisplayMonitor::active_columns;
    if (pixels.size() != size_t(lines) * columns)
        return -1;
    int wrong = 0;
    for (int line = 0; line < lines; line++) {
        for (int x = 0; x < columns; x++) {
            uint32_t word = bench_.sdram().peek(display_lines_[size_t(line / 2)] + 4 * uint32_t(x / 2));
            uint32_t expected = flowref::flow_color(word, scale);
            uint32_t actual = pixels[size_t(line) * columns + size_t(x)];
            if (actual != expected && wrong < 4)
                std::printf("display line %d column %d: 0x%06x, expected 0x%06x from flow word 0x%08x\n", line, x,
                            actual, expected, word);
            wrong += actual != expected;
        }
    }
    return wrong;
}

void Sequence::report_video()
{
    for (const std::string& message : bench_.display().messages())
        std::printf("%s\n", message.c_str());
}
