#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "Vcell_color_distance.h"
#include "verilated.h"

namespace {

unsigned reference(uint32_t a, uint32_t b) {
    unsigned sum = 0;
    for (int channel = 0; channel < 3; ++channel) {
        int x = (a >> (8 * channel)) & 0xff;
        int y = (b >> (8 * channel)) & 0xff;
        sum += x > y ? x - y : y - x;
    }
    return sum;
}

uint32_t spread(int channel, unsigned value) { return (value & 0xffu) << (8 * channel); }

struct Bench {
    Vcell_color_distance* cell;
    long vectors = 0;
    long mismatches = 0;

    unsigned apply(uint32_t a, uint32_t b) {
        cell->color_a = a & 0xffffff;
        cell->color_b = b & 0xffffff;
        cell->eval();
        return cell->distance;
    }

    void check(uint32_t a, uint32_t b) {
        a &= 0xffffff;
        b &= 0xffffff;
        unsigned got = apply(a, b);
        unsigned want = reference(a, b);
        ++vectors;
        if (got != want) {
            if (mismatches < 10)
                printf("mismatch: color_a %06x color_b %06x distance %u expected %u\n", a, b, got, want);
            ++mismatches;
        }
    }
};

}  // namespace

int main(int argc, char** argv) {
    uint64_t seed = 1;
    long random_count = 1L << 20;
    std::string view = "cell";
    for (int i = 1; i < argc; ++i) {
        if (!strcmp(argv[i], "--seed") && i + 1 < argc)
            seed = strtoull(argv[++i], nullptr, 0);
        else if (!strcmp(argv[i], "--random") && i + 1 < argc)
            random_count = strtol(argv[++i], nullptr, 0);
        else if (!strcmp(argv[i], "--view") && i + 1 < argc)
            view = argv[++i];
        else {
            fprintf(stderr, "usage: %s [--view name] [--seed n] [--random n]\n", argv[0]);
            return 2;
        }
    }

    VerilatedContext context;
    Vcell_color_distance cell(&context);
    Bench bench{&cell};

    // reference against hand values
    struct Known { uint32_t a, b; unsigned distance; };
    const Known known[] = {
        {0x000000, 0x000000, 0},   {0xffffff, 0x000000, 765}, {0x000000, 0xffffff, 765},
        {0x010203, 0x020100, 5},   {0x0000ff, 0x000000, 255}, {0x00ff00, 0x0000ff, 510},
        {0x123456, 0x123456, 0},   {0x800000, 0x7f0001, 2},
    };
    for (const Known& item : known) {
        if (reference(item.a, item.b) != item.distance) {
            printf("reference: %06x %06x gives %u, expected %u\n", item.a, item.b,
                   reference(item.a, item.b), item.distance);
            printf("%s: reference broken\n", view.c_str());
            return 1;
        }
    }

    // one channel exhaustive, the others at corners
    const unsigned others[6][4] = {
        {0, 0, 0, 0},         {255, 255, 255, 255}, {255, 0, 255, 0},
        {0, 255, 0, 255},     {255, 0, 0, 0},       {0, 0, 0, 255},
    };
    long start = bench.vectors;
    for (int channel = 0; channel < 3; ++channel) {
        int first = (channel + 1) % 3;
        int second = (channel + 2) % 3;
        for (const auto& corner : others) {
            uint32_t base_a = spread(first, corner[0]) | spread(second, corner[2]);
            uint32_t base_b = spread(first, corner[1]) | spread(second, corner[3]);
            for (unsigned x = 0; x < 256; ++x)
                for (unsigned y = 0; y < 256; ++y)
                    bench.check(base_a | spread(channel, x), base_b | spread(channel, y));
        }
    }
    long exhaustive = bench.vectors - start;

    // random triples
    start = bench.vectors;
    std::mt19937_64 generator(seed);
    for (long i = 0; i < random_count; ++i) {
        uint64_t word = generator();
        bench.check(uint32_t(word), uint32_t(word >> 24));
    }
    long random = bench.vectors - start;

    // corners
    start = bench.vectors;
    std::vector<uint32_t> equal = {0x000000, 0xffffff, 0x808080, 0x7f7f7f, 0x010101, 0xfefefe};
    for (int i = 0; i < 16; ++i)
        equal.push_back(uint32_t(generator()) & 0xffffff);
    for (uint32_t value : equal)
        bench.check(value, value);

    const unsigned edges[] = {0, 1, 127, 128, 254, 255};
    for (int channel = 0; channel < 3; ++channel) {
        bench.check(spread(channel, 0), spread(channel, 255));
        bench.check(spread(channel, 255), spread(channel, 0));
        for (unsigned value : edges) {
            for (int step : {-1, 1}) {
                int other = int(value) + step;
                if (other < 0 || other > 255)
                    continue;
                for (uint32_t fill : {0x000000u, 0xffffffu}) {
                    uint32_t mask = 0xffu << (8 * channel);
                    bench.check((fill & ~mask) | spread(channel, value), (fill & ~mask) | spread(channel, other));
                }
            }
        }
    }
    for (unsigned value : edges) {
        for (int step : {-1, 1}) {
            int other = int(value) + step;
            if (other < 0 || other > 255)
                continue;
            uint32_t a = value * 0x010101u;
            uint32_t b = unsigned(other) * 0x010101u;
            bench.check(a, b);
            bench.check(b, a);
        }
    }

    // sums across the carry boundaries of the adders
    const uint32_t sums[][2] = {
        {0x0000ff, 0x000000}, {0x0001ff, 0x000100}, {0x00ff01, 0x000000}, {0x00ff80, 0x00007f},
        {0x00ffff, 0x000000}, {0x00ffff, 0x000001}, {0x01ffff, 0x000000}, {0x02ffff, 0x000000},
        {0xffff00, 0x0000ff}, {0x80ffff, 0x000000}, {0x81ffff, 0x000000}, {0x000000, 0xffff00},
    };
    for (const auto& pair : sums) {
        bench.check(pair[0], pair[1]);
        bench.check(pair[1], pair[0]);
    }

    if (bench.apply(0xffffff, 0x000000) != 765 || bench.apply(0x000000, 0xffffff) != 765) {
        printf("maximum: distance is not 765\n");
        ++bench.mismatches;
    }
    long corners = bench.vectors - start;

    printf("%s: %ld exhaustive, %ld random, %ld corner vectors, %ld mismatches\n", view.c_str(), exhaustive,
           random, corners, bench.mismatches);
    return bench.mismatches == 0 ? 0 : 1;
}
