#include "flowref/model.hpp"
#include "reference.hpp"
#include "tally.hpp"

#include <cstdio>
#include <fstream>
#include <random>
#include <string>

using reference::flow_word;
using reference::guide_word;

static std::string scratch_folder = ".";

static flowref::Settings make_settings(int width, int height, int threshold, int fail_factor)
{
    flowref::Settings settings = flowref::default_settings();
    settings.width = width;
    settings.height = height;
    settings.threshold = uint16_t(threshold);
    settings.fail_factor = uint8_t(fail_factor);
    return settings;
}

static reference::Registers registers_of(const flowref::Settings& settings)
{
    reference::Registers registers;
    registers.width = settings.width;
    registers.height = settings.height;
    registers.threshold = settings.threshold;
    registers.fail_factor = settings.fail_factor;
    for (size_t i = 0; i < 1024; i++)
        registers.range[i] = settings.range[i];
    return registers;
}

struct Pair {
    int width;
    int height;
    flowref::Frame own;
    flowref::Frame other;

    Pair(int w, int h) : width(w), height(h), own(size_t(w) * h, 0), other(size_t(w) * h, 0) {}
    uint32_t& at_own(int x, int y) { return own[size_t(y) * width + x]; }
    uint32_t& at_other(int x, int y) { return other[size_t(y) * width + x]; }
};

static bool run_check(Pair& pair, int threshold, int x, int y)
{
    flowref::Settings settings = make_settings(pair.width, pair.height, threshold, 0);
    return flowref::check_vector(settings, pair.own, pair.other, x, y);
}

static void test_eight_row_limit()
{
    Pair pair(16, 24);

    pair.at_own(5, 12) = flow_word(0, 128);
    pair.at_other(5, 20) = flow_word(0, -128);
    pair.at_other(5, 21) = flow_word(900, 900);
    CHECK(run_check(pair, 0, 5, 12));

    pair.at_own(5, 12) = flow_word(0, -128);
    pair.at_other(5, 4) = flow_word(0, 128);
    pair.at_other(5, 3) = flow_word(900, 900);
    CHECK(run_check(pair, 0, 5, 12));

    pair.at_own(5, 12) = flow_word(0, 129);
    pair.at_other(5, 20) = flow_word(0, -129);
    pair.at_other(5, 21) = flow_word(0, -129);
    CHECK(!run_check(pair, 0xFFFF, 5, 12));

    pair.at_own(5, 12) = flow_word(0, -129);
    pair.at_other(5, 3) = flow_word(0, 129);
    pair.at_other(5, 4) = flow_word(0, 129);
    CHECK(!run_check(pair, 0xFFFF, 5, 12));
}

static void test_frame_edges()
{
    Pair pair(16, 24);

    pair.at_own(15, 5) = flow_word(0, 0);
    CHECK(run_check(pair, 0, 15, 5));
    pair.at_own(15, 5) = flow_word(1, 0);
    CHECK(!run_check(pair, 0xFFFF, 15, 5));

    pair.at_own(13, 5) = flow_word(32, 0);
    pair.at_other(15, 5) = flow_word(-32, 0);
    CHECK(run_check(pair, 0, 13, 5));
    pair.at_own(13, 5) = flow_word(33, 0);
    CHECK(!run_check(pair, 0xFFFF, 13, 5));

    pair.at_own(7, 23) = flow_word(0, 0);
    CHECK(run_check(pair, 0, 7, 23));
    pair.at_own(7, 23) = flow_word(0, 1);
    CHECK(!run_check(pair, 0xFFFF, 7, 23));

    pair.at_own(7, 20) = flow_word(0, 48);
    pair.at_other(7, 23) = flow_word(0, -48);
    CHECK(run_check(pair, 0, 7, 20));

    pair.at_own(0, 9) = flow_word(-1, 0);
    CHECK(!run_check(pair, 0xFFFF, 0, 9));
    pair.at_own(6, 0) = flow_word(0, -1);
    CHECK(!run_check(pair, 0xFFFF, 6, 0));
    pair.at_own(6, 0) = flow_word(0, 0);
    CHECK(run_check(pair, 0, 6, 0));
}

static void test_single_tap()
{
    Pair pair(16, 24);
    pair.at_own(5, 5) = flow_word(16, 16);
    pair.at_other(6, 6) = flow_word(-16, -16);
    pair.at_other(7, 6) = flow_word(500, 0);
    pair.at_other(6, 7) = flow_word(0, 500);
    pair.at_other(7, 7) = flow_word(500, 500);
    CHECK(run_check(pair, 0, 5, 5));

    pair.at_other(6, 6) = flow_word(-15, -16);
    CHECK(run_check(pair, 1, 5, 5));
    CHECK(!run_check(pair, 0, 5, 5));
}

// two taps of weight 128 each, so the interpolation lands on a half
static void test_interpolation_rounding()
{
    Pair pair(16, 24);
    pair.at_own(4, 10) = flow_word(8, 0);

    // 5.5 rounds to 6, residual 8 + 6
    pair.at_other(4, 10) = flow_word(5, 0);
    pair.at_other(5, 10) = flow_word(6, 0);
    CHECK(run_check(pair, 14, 4, 10));
    CHECK(!run_check(pair, 13, 4, 10));

    // -5.5 rounds up to -5, residual 8 - 5
    pair.at_other(4, 10) = flow_word(-5, 0);
    pair.at_other(5, 10) = flow_word(-6, 0);
    CHECK(run_check(pair, 3, 4, 10));
    CHECK(!run_check(pair, 2, 4, 10));

    // four taps, ax 3 and ay 5: su -4895 gives -19 and sv 6880 gives 27, then su -4609 gives -18
    pair.at_own(6, 10) = flow_word(19, -27);
    pair.at_other(7, 8) = flow_word(100, 30);
    pair.at_other(8, 8) = flow_word(-200, 30);
    pair.at_other(7, 9) = flow_word(37, 20);
    pair.at_other(8, 9) = flow_word(-1000, 20);
    CHECK(run_check(pair, 0, 6, 10));
    pair.at_other(7, 8) = flow_word(102, 30);
    CHECK(run_check(pair, 1, 6, 10));
    CHECK(!run_check(pair, 0, 6, 10));
}

static void test_threshold_boundary()
{
    Pair pair(16, 24);
    pair.at_own(8, 8) = flow_word(-7, 5);
    CHECK(run_check(pair, 12, 8, 8));
    CHECK(!run_check(pair, 11, 8, 8));

    pair.at_own(8, 8) = flow_word(32, -32);
    pair.at_other(10, 6) = flow_word(-25, 26);
    CHECK(run_check(pair, 13, 8, 8));
    CHECK(!run_check(pair, 12, 8, 8));

    // bits 1 and 0 of the input words are ignored
    pair.at_own(8, 8) |= 3;
    pair.at_other(10, 6) |= 3;
    CHECK(run_check(pair, 13, 8, 8));
    CHECK(!run_check(pair, 12, 8, 8));
}

static void test_check_against_reference()
{
    std::mt19937 random(11);
    int mismatches = 0;
    int passes = 0;
    int trials = 0;
    for (int round = 0; round < 40; round++) {
        int width = 16 + 2 * int(random() % 12);
        int height = 8 + int(random() % 16);
        Pair pair(width, height);
        int base_u = int(random() % 161) - 80;
        int base_v = int(random() % 257) - 128;
        for (size_t i = 0; i < pair.own.size(); i++) {
            int u = base_u + int(random() % 9) - 4;
            int v = base_v + int(random() % 9) - 4;
            if (random() % 8 == 0) {
                u = int(random() % 8001) - 4000;
                v = int(random() % 301) - 150;
            }
            pair.own[i] = flow_word(u, v) | (random() & 3);
            pair.other[i] = flow_word(-base_u + int(random() % 9) - 4, -base_v + int(random() % 9) - 4);
        }
        int threshold = int(random() % 40);
        flowref::Settings settings = make_settings(width, height, threshold, 0);
        reference::Registers registers = registers_of(settings);
        for (int y = 0; y < height; y++) {
            for (int x = 0; x < width; x++) {
                bool expected = reference::check(registers, pair.own, pair.other, x, y);
                bool actual = flowref::check_vector(settings, pair.own, pair.other, x, y);
                mismatches += expected != actual;
                passes += expected;
                trials++;
            }
        }
    }
    CHECK_EQUAL(mismatches, 0);
    std::printf("check against reference: %d of %d vectors passed\n", passes, trials);
    CHECK(passes > trials / 5 && passes < trials - trials / 5);
}

static void test_candidate_weight()
{
    flowref::Settings settings = make_settings(64, 24, 0, 0);
    for (auto& entry : settings.range)
        entry = 0;
    settings.range[0] = 200;
    settings.range[441] = 77;
    settings.range[765] = 255;
    settings.range[3] = 100;

    uint32_t center = guide_word(10, 200, 30);
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 0, center, center, true, true), 187);
    CHECK_EQUAL(flowref::candidate_weight(settings, 1, 0, center, center, true, true), 162);
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, -1, center, center, true, true), 162);
    CHECK_EQUAL(flowref::candidate_weight(settings, -1, 1, center, center, true, true), 137);
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 2, center, center, true, true), 87);
    CHECK_EQUAL(flowref::candidate_weight(settings, -2, -1, center, center, true, true), 75);
    CHECK_EQUAL(flowref::candidate_weight(settings, 1, -2, center, center, true, true), 75);
    CHECK_EQUAL(flowref::candidate_weight(settings, 2, -2, center, center, true, true), 37);

    uint32_t far_color = guide_word(250, 0, 31);
    CHECK_EQUAL(flowref::candidate_weight(settings, 1, 1, center, far_color, true, true), 52);
    CHECK_EQUAL(flowref::candidate_weight(settings, 1, 1, center, far_color | 0xFF000000u, true, true), 52);
    CHECK_EQUAL(flowref::candidate_weight(settings, 1, 1, center | 0x5A000000u, far_color, true, true), 52);
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 1, guide_word(9, 201, 29), center, true, true), 81);

    uint32_t black = guide_word(0, 0, 0);
    uint32_t white = guide_word(255, 255, 255);
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 0, black, white, true, true), 239);
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 0, white, black, true, true), 239);

    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 0, black, white, false, true), 0);
    settings.fail_factor = 15;
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 0, black, white, false, true), 224);
    settings.fail_factor = 7;
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 0, center, center, false, true), 81);
    settings.fail_factor = 1;
    CHECK_EQUAL(flowref::candidate_weight(settings, 2, 2, center, center, false, true), 2);

    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 1, center, center, true, false), 0);
    settings.fail_factor = 15;
    CHECK_EQUAL(flowref::candidate_weight(settings, 0, 1, center, center, false, false), 0);
}

static void test_candidate_weight_against_reference()
{
    std::mt19937 random(5);
    flowref::Settings settings = make_settings(64, 24, 0, 0);
    for (auto& entry : settings.range)
        entry = uint8_t(random());
    int mismatches = 0;
    for (int trial = 0; trial < 20000; trial++) {
        settings.fail_factor = uint8_t(random() % 16);
        int dx = int(random() % 5) - 2;
        int dy = int(random() % 5) - 2;
        uint32_t center = uint32_t(random());
        uint32_t guide = uint32_t(random());
        bool passed = random() & 1;
        bool in_frame = (random() % 8) != 0;
        int expected = reference::weight(registers_of(settings), dx, dy, center, guide, passed, in_frame);
        int actual = flowref::candidate_weight(settings, dx, dy, center, guide, passed, in_frame);
        mismatches += expected != actual;
    }
    CHECK_EQUAL(mismatches, 0);
}

static const int candidate_lane[25] = {1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15, 17, 18, 19,
                                       21, 22, 23, 25, 26, 27, 28, 29, 30, 31};

static uint16_t key_of(int value) { return uint16_t((value & 0x7FFF) ^ 0x4000); }

static void load_lanes(std::array<uint16_t, 32>& keys, std::array<uint16_t, 32>& weights,
                       const std::array<int, 25>& values, const std::array<int, 25>& candidate_weights)
{
    keys.fill(0x8000);
    weights.fill(0);
    for (int c = 0; c < 25; c++) {
        keys[candidate_lane[c]] = key_of(values[c]);
        weights[candidate_lane[c]] = uint16_t(candidate_weights[c]);
    }
}

static int compare_network(std::array<uint16_t, 32> keys, std::array<uint16_t, 32> weights)
{
    std::array<int, 32> expected_keys, expected_weights;
    for (int i = 0; i < 32; i++) {
        expected_keys[i] = keys[i];
        expected_weights[i] = weights[i];
    }
    reference::bitonic(expected_keys, expected_weights);
    flowref::sort_network(keys, weights);
    int mismatches = 0;
    for (int i = 0; i < 32; i++)
        mismatches += keys[i] != expected_keys[i] || weights[i] != expected_weights[i];
    return mismatches;
}

static void test_sort_network()
{
    std::array<uint16_t, 32> keys, weights;

    // equal keys never swap, so the payload keeps its lanes
    for (int i = 0; i < 32; i++) {
        keys[i] = 0x1234;
        weights[i] = uint16_t(i);
    }
    flowref::sort_network(keys, weights);
    bool unchanged = true;
    for (int i = 0; i < 32; i++)
        unchanged = unchanged && keys[i] == 0x1234 && weights[i] == i;
    CHECK(unchanged);

    // distinct keys: descending input ends ascending, payload follows its key
    for (int i = 0; i < 32; i++) {
        keys[i] = uint16_t(1000 - 7 * i);
        weights[i] = uint16_t(i);
    }
    flowref::sort_network(keys, weights);
    bool ascending = true;
    for (int i = 0; i < 32; i++)
        ascending = ascending && keys[i] == 1000 - 7 * (31 - i) && weights[i] == 31 - i;
    CHECK(ascending);

    // two key values, tags in the weights show where the network left each tie
    for (int i = 0; i < 32; i++) {
        keys[i] = (i % 3 == 0) ? 0x0200 : 0x0100;
        weights[i] = uint16_t(i);
    }
    CHECK_EQUAL(compare_network(keys, weights), 0);

    // the reversed sequence of the same shape
    for (int i = 0; i < 32; i++) {
        keys[i] = (i % 3 == 0) ? 0x0100 : 0x0200;
        weights[i] = uint16_t(i);
    }
    CHECK_EQUAL(compare_network(keys, weights), 0);

    // largest real key stays below every padding lane
    std::array<int, 25> values, candidate_weights;
    values.fill(16383);
    for (int c = 0; c < 25; c++)
        candidate_weights[c] = c + 1;
    load_lanes(keys, weights, values, candidate_weights);
    flowref::sort_network(keys, weights);
    bool padding_on_top = true;
    for (int i = 0; i < 32; i++) {
        if (i < 25)
            padding_on_top = padding_on_top && keys[i] == 0x7FFF && weights[i] != 0;
        else
            padding_on_top = padding_on_top && keys[i] == 0x8000 && weights[i] == 0;
    }
    CHECK(padding_on_top);
    load_lanes(keys, weights, values, candidate_weights);
    CHECK_EQUAL(compare_network(keys, weights), 0);

    // smallest real key is 0x0000
    values.fill(-16384);
    values[7] = 16383;
    load_lanes(keys, weights, values, candidate_weights);
    CHECK_EQUAL(compare_network(keys, weights), 0);
    flowref::sort_network(keys, weights);
    CHECK_EQUAL(keys[0], 0x0000);
    CHECK_EQUAL(keys[23], 0x0000);
    CHECK_EQUAL(keys[24], 0x7FFF);
    CHECK_EQUAL(weights[24], 8);

    // random sets with many ties, with and without the padding layout
    std::mt19937 random(3);
    int mismatches = 0;
    for (int trial = 0; trial < 3000; trial++) {
        int spread = 1 + int(random() % 6);
        if (trial % 2) {
            for (int c = 0; c < 25; c++) {
                values[c] = int(random() % spread) * 1500 - 4000;
                candidate_weights[c] = int(random() % 256);
            }
            load_lanes(keys, weights, values, candidate_weights);
        } else {
            for (int i = 0; i < 32; i++) {
                keys[i] = uint16_t(random() % spread);
                weights[i] = uint16_t(i);
            }
        }
        mismatches += compare_network(keys, weights);
    }
    CHECK_EQUAL(mismatches, 0);
}

static int16_t run_median(const std::array<int, 25>& values, const std::array<int, 25>& weights)
{
    std::array<int16_t, 25> model_values;
    std::array<uint16_t, 25> model_weights;
    for (int c = 0; c < 25; c++) {
        model_values[c] = int16_t(values[c]);
        model_weights[c] = uint16_t(weights[c]);
    }
    return flowref::weighted_median(model_values, model_weights);
}

static void test_weighted_median()
{
    std::array<int, 25> values, weights;
    for (int c = 0; c < 25; c++)
        values[c] = 40 * c - 300;

    weights.fill(0);
    values[12] = -77;
    CHECK_EQUAL(run_median(values, weights), -77);
    values[12] = 16383;
    CHECK_EQUAL(run_median(values, weights), 16383);
    values[12] = 180;

    std::array<int, 25> same;
    same.fill(123);
    for (int c = 0; c < 25; c++)
        weights[c] = (c * 37) % 11;
    CHECK_EQUAL(run_median(same, weights), 123);

    // padding-valued component among small ones
    std::array<int, 25> top;
    for (int c = 0; c < 25; c++) {
        top[c] = (c < 12) ? 16383 : -5;
        weights[c] = (c < 12) ? 10 : 1;
    }
    CHECK_EQUAL(run_median(top, weights), 16383);
    top.fill(16383);
    CHECK_EQUAL(run_median(top, weights), 16383);

    std::array<int, 25> bottom;
    bottom.fill(16383);
    weights.fill(0);
    bottom[4] = -16384;
    weights[4] = 3;
    weights[20] = 2;
    CHECK_EQUAL(run_median(bottom, weights), -16384);
    weights[20] = 4;
    CHECK_EQUAL(run_median(bottom, weights), 16383);

    // single nonzero weight at every position
    int wrong = 0;
    for (int c = 0; c < 25; c++) {
        weights.fill(0);
        weights[c] = 1 + c;
        wrong += run_median(values, weights) != values[c];
    }
    CHECK_EQUAL(wrong, 0);

    // half-sum rule at exactly half picks the lower value
    weights.fill(0);
    values[3] = -10;
    values[20] = 40;
    weights[3] = 5;
    weights[20] = 5;
    CHECK_EQUAL(run_median(values, weights), -10);
    weights[3] = 4;
    CHECK_EQUAL(run_median(values, weights), 40);
    weights[3] = 239;
    weights[20] = 239;
    CHECK_EQUAL(run_median(values, weights), -10);

    // a zero-weight candidate below the rest never wins
    weights.fill(0);
    values[0] = -1000;
    weights[1] = 1;
    CHECK_EQUAL(run_median(values, weights), values[1]);

    // full weight everywhere, the sorted middle
    weights.fill(239);
    for (int c = 0; c < 25; c++)
        values[c] = (c * 7) % 25 - 12;
    CHECK_EQUAL(run_median(values, weights), 0);

    // the payload is 8 bits wide
    weights.fill(255);
    CHECK_EQUAL(run_median(values, weights), 0);
    weights[6] = 256;
    CHECK_THROWS(run_median(values, weights));
    std::array<uint16_t, 32> keys{}, lane_weights{};
    lane_weights[31] = 256;
    CHECK_THROWS(flowref::sort_network(keys, lane_weights));
}

static void test_median_against_reference()
{
    std::mt19937 random(9);
    int mismatches = 0;
    for (int trial = 0; trial < 20000; trial++) {
        std::array<int, 25> values, weights;
        int spread = 1 + int(random() % 9);
        for (int c = 0; c < 25; c++) {
            values[c] = (trial % 5 == 0) ? int(random() % 32768) - 16384 : int(random() % spread) * 2000 - 8000;
            weights[c] = (random() % 3 == 0) ? 0 : int(random() % 240);
        }
        if (trial % 7 == 0)
            weights.fill(0);
        if (trial % 11 == 0)
            for (int c = 0; c < 25; c++)
                weights[c] = (c % 2) ? 1 : 0;
        mismatches += run_median(values, weights) != reference::median(values, weights);
    }
    CHECK_EQUAL(mismatches, 0);
}

struct Clip {
    int width;
    int height;
    flowref::Frame fwd, bwd, guide0, guide1;
};

static Clip random_clip(std::mt19937& random, int width, int height)
{
    Clip clip{width, height, {}, {}, {}, {}};
    size_t pixels = size_t(width) * height;
    int base_u = int(random() % 64) - 32;
    int base_v = int(random() % 64) - 32;
    for (size_t i = 0; i < pixels; i++) {
        int u = base_u + int(random() % 41) - 20;
        int v = base_v + int(random() % 41) - 20;
        if (random() % 10 == 0)
            u += int(random() % 2001) - 1000;
        clip.fwd.push_back(flow_word(u, v) | (random() & 3));
        clip.bwd.push_back(flow_word(-u + int(random() % 7) - 3, -v + int(random() % 7) - 3) | (random() & 3));
        clip.guide0.push_back(uint32_t(random()));
        int shade = int(random() % 256);
        clip.guide1.push_back(guide_word(shade, 255 - shade, shade / 2) | (random() % 2 ? 0xA5000000u : 0));
    }
    return clip;
}

static int compare_refine(const flowref::Settings& settings, const Clip& clip)
{
    reference::Registers registers = registers_of(settings);
    reference::Field expected_fwd = reference::refine(registers, clip.fwd, clip.bwd, clip.guide0);
    reference::Field expected_bwd = reference::refine(registers, clip.bwd, clip.fwd, clip.guide1);
    flowref::RefineResult result = flowref::refine(settings, clip.fwd, clip.bwd, clip.guide0, clip.guide1);
    if (result.fwd.size() != expected_fwd.size() || result.bwd.size() != expected_bwd.size())
        return -1;
    int mismatches = 0;
    for (size_t i = 0; i < expected_fwd.size(); i++) {
        mismatches += result.fwd[i] != expected_fwd[i];
        mismatches += result.bwd[i] != expected_bwd[i];
    }
    return mismatches;
}

static void test_refine_against_reference()
{
    std::mt19937 random(17);
    for (int round = 0; round < 12; round++) {
        int width = 16 + 2 * int(random() % 10);
        int height = 8 + int(random() % 10);
        Clip clip = random_clip(random, width, height);
        flowref::Settings settings = make_settings(width, height, int(random() % 60), round % 3 == 0 ? 0 : round % 3 == 1 ? 15 : int(random() % 16));
        for (auto& entry : settings.range)
            entry = uint8_t(random());
        CHECK_EQUAL(compare_refine(settings, clip), 0);
    }
}

static void test_refine_corners()
{
    const int width = 16, height = 8;
    flowref::Settings settings = make_settings(width, height, 0xFFFF, 0);
    for (auto& entry : settings.range)
        entry = 0;
    settings.range[0] = 1;
    size_t pixels = size_t(width) * height;
    Clip clip{width, height, flowref::Frame(pixels, flow_word(50, 50)), flowref::Frame(pixels, 0),
              flowref::Frame(pixels, 0), flowref::Frame(pixels, 0)};

    // out-of-frame candidates carry (0, 0) and would outweigh the nine in-frame ones if weighted
    flowref::RefineResult result = flowref::refine(settings, clip.fwd, clip.bwd, clip.guide0, clip.guide1);
    CHECK_EQUAL(result.fwd[0], flow_word(50, 50, true));
    CHECK_EQUAL(compare_refine(settings, clip), 0);

    // the last column and row fail their own check, so their weight is zero
    CHECK_EQUAL(result.fwd[pixels - 1], flow_word(50, 50, false));

    clip.fwd.assign(pixels, flow_word(0, 0));
    settings.threshold = 0;
    result = flowref::refine(settings, clip.fwd, clip.bwd, clip.guide0, clip.guide1);
    CHECK_EQUAL(result.fwd[5], flow_word(0, 0, true));
    CHECK_EQUAL(result.bwd[pixels - 1], flow_word(0, 0, true));
}

static void test_fail_factor()
{
    const int width = 16, height = 8;
    std::mt19937 random(23);
    Clip clip = random_clip(random, width, height);

    // every vector fails, so fail factor 0 leaves every total at zero and passes centers through
    for (size_t i = 0; i < clip.fwd.size(); i++) {
        clip.fwd[i] = flow_word(int(i % 37) - 18, 3000);
        clip.bwd[i] = flow_word(int(i % 11), -3000);
    }
    flowref::Settings settings = make_settings(width, height, 0xFFFF, 0);
    flowref::RefineResult result = flowref::refine(settings, clip.fwd, clip.bwd, clip.guide0, clip.guide1);
    int changed = 0;
    for (size_t i = 0; i < clip.fwd.size(); i++) {
        changed += result.fwd[i] != (clip.fwd[i] & ~3u);
        changed += result.bwd[i] != (clip.bwd[i] & ~3u);
    }
    CHECK_EQUAL(changed, 0);

    settings.fail_factor = 15;
    CHECK_EQUAL(compare_refine(settings, clip), 0);
    settings.fail_factor = 0;
    CHECK_EQUAL(compare_refine(settings, clip), 0);
}

static std::string write_text(const std::string& name, const std::string& text)
{
    std::string path = scratch_folder + "/" + name;
    std::ofstream file(path);
    file << text;
    return path;
}

static void test_settings_file()
{
    std::string good = write_text("good.settings",
                                  "# short frame\n"
                                  "width 64\n"
                                  "\n"
                                  "height 24\n"
                                  "threshold 40   # 2.5 px\n"
                                  "fail_factor 3\n"
                                  "range 0 255\n"
                                  "range 765 9\n"
                                  "range 1023 1\n"
                                  "   range 5 7\n");
    flowref::Settings settings = flowref::load_settings(good);
    CHECK_EQUAL(settings.width, 64);
    CHECK_EQUAL(settings.height, 24);
    CHECK_EQUAL(settings.threshold, 40);
    CHECK_EQUAL(settings.fail_factor, 3);
    CHECK_EQUAL(settings.range[0], 255);
    CHECK_EQUAL(settings.range[1], 0);
    CHECK_EQUAL(settings.range[5], 7);
    CHECK_EQUAL(settings.range[765], 9);
    CHECK_EQUAL(settings.range[1023], 1);
    int nonzero = 0;
    for (auto entry : settings.range)
        nonzero += entry != 0;
    CHECK_EQUAL(nonzero, 4);

    flowref::Settings defaults = flowref::default_settings();
    CHECK_EQUAL(defaults.width, 640);
    CHECK_EQUAL(defaults.height, 400);
    CHECK_EQUAL(defaults.threshold, 29);
    CHECK_EQUAL(defaults.fail_factor, 2);

    const char* bad[] = {
        "colour 5\n",
        "width\n",
        "width abc\n",
        "width 64 65\n",
        "range 3\n",
        "range 3 4 5\n",
        "range x 4\n",
        "range 1024 1\n",
        "range 2 256\n",
        "threshold 65536\n",
    };
    int index = 0;
    for (const char* text : bad) {
        std::string path = write_text("bad" + std::to_string(index++) + ".settings", std::string("width 64\n") + text);
        CHECK_THROWS(flowref::load_settings(path));
    }
    CHECK_THROWS(flowref::load_settings(scratch_folder + "/missing.settings"));
}

static void test_frame_files()
{
    flowref::Frame frame;
    for (uint32_t i = 0; i < 16 * 8; i++)
        frame.push_back(0x01020304u * i + 0x80000001u);
    std::string path = scratch_folder + "/frame.bin";
    flowref::save_frame(path, frame);

    std::ifstream raw(path, std::ios::binary);
    unsigned char bytes[8] = {};
    raw.read(reinterpret_cast<char*>(bytes), 8);
    CHECK_EQUAL(int(bytes[0]), 0x01);
    CHECK_EQUAL(int(bytes[3]), 0x80);
    CHECK_EQUAL(int(bytes[4]), 0x05);
    CHECK_EQUAL(int(bytes[7]), 0x81);

    flowref::Frame loaded = flowref::load_frame(path, 16, 8);
    CHECK(loaded == frame);
    CHECK_THROWS(flowref::load_frame(path, 16, 9));
    CHECK_THROWS(flowref::load_frame(path, 16, 7));
}

int main(int argc, char** argv)
{
    if (argc > 1)
        scratch_folder = argv[1];

    tally::run("eight row limit", test_eight_row_limit);
    tally::run("frame edges", test_frame_edges);
    tally::run("single tap", test_single_tap);
    tally::run("interpolation rounding", test_interpolation_rounding);
    tally::run("threshold boundary", test_threshold_boundary);
    tally::run("check against reference", test_check_against_reference);
    tally::run("candidate weight", test_candidate_weight);
    tally::run("candidate weight against reference", test_candidate_weight_against_reference);
    tally::run("sort network", test_sort_network);
    tally::run("weighted median", test_weighted_median);
    tally::run("weighted median against reference", test_median_against_reference);
    tally::run("refine against reference", test_refine_against_reference);
    tally::run("refine corners", test_refine_corners);
    tally::run("fail factor", test_fail_factor);
    tally::run("settings file", test_settings_file);
    tally::run("frame files", test_frame_files);
    return tally::finish();
}
