#include "sequence.hpp"
#include "tally.hpp"

namespace {

// the testbench itself against tests/top/standin/flowref_system.sv
class StandinSequence : public Sequence {
public:
    using Sequence::Sequence;

private:
    void body() override;
};

void StandinSequence::body()
{
    tally::run("reset and identification", [&] {
        bench_.run_for(5);
        identify();
    });

    tally::run("stream loop", [&] {
        std::vector<uint64_t> words;
        std::mt19937_64 random(options_.seed);
        for (int i = 0; i < 200; i++)
            words.push_back(random());
        CHECK_EQUAL(host_.stream_out(words), 0);
        std::vector<uint64_t> back;
        CHECK(host_.stream_in(200, back));
        CHECK(back == words);
    });

    tally::run("sdram bring-up", [&] {
        CHECK(bench_.run_until([&] { return bench_.sdram().initialized(); }, 150));
        bench_.run_for(100);
        CHECK_EQUAL(host_.read(0x0002'0000), 3u);
        CHECK(bench_.sdram().counts().refreshes >= 8);
    });
}

const RegisterSequence registration(
    {"standin",
     {},
     {{"standin", "--width 64 --height 24 --pairs 2 --band-rows 8 --seed 1 --stall 0.2 --drift 100"}},
     [](const Options& options) { return std::make_unique<StandinSequence>(options); }});

}
