#include "bench.hpp"

namespace {

enum TraceCode { descriptor_fetch = 1, dispatch_event = 2, complete_event = 3, write_back_event = 4, error_event = 5 };

uint32_t error_status(int code) { return status_error | uint32_t(code) << 4; }

// the first descriptor that the channel reads from a cycle on
uint32_t first_fetch(const Bench& bench, int channel, uint64_t from)
{
    for (const auto& command : bench.all_commands())
        if (command.cycle >= from && command.port == channel && !command.write && command.address >= descriptor_region)
            return command.address;
    return 0;
}

bool fetched(const Bench& bench, int channel, uint32_t descriptor, uint64_t from = 0)
{
    for (const auto& command : bench.all_commands())
        if (command.cycle >= from && command.port == channel && !command.write && command.address == descriptor)
            return true;
    return false;
}

// a data burst of the channel inside the buffer of a descriptor
bool burst_into(const Bench& bench, Lists& lists, int channel, uint32_t descriptor, uint64_t from = 0)
{
    Descriptor d = lists.read_descriptor(descriptor);
    bool to_memory_side = channel == 4 || channel == 5 || (channel == host_channel && (d.control & to_memory));
    uint32_t buffer = to_memory_side ? d.write : d.read;
    for (const auto& command : bench.all_commands())
        if (command.cycle >= from && command.port == channel && command.address < descriptor_region &&
            command.address >= buffer && command.address < buffer + d.length)
            return true;
    return false;
}

std::vector<Lists::WriteBack> write_backs_of(const Lists& lists, uint32_t descriptor, uint64_t from = 0,
                                             uint64_t until = ~uint64_t(0))
{
    std::vector<Lists::WriteBack> found;
    for (const auto& entry : lists.write_back_words)
        if (entry.descriptor == descriptor && entry.cycle >= from && entry.cycle < until)
            found.push_back(entry);
    return found;
}

uint32_t total_length(const Lists& lists, const std::vector<uint32_t>& list, size_t first = 0, size_t end = ~size_t(0))
{
    uint32_t bytes = 0;
    for (size_t i = first; i < list.size() && i < end; i++)
        bytes += lists.read_descriptor(list[i]).length;
    return bytes;
}

std::vector<uint32_t> part(const std::vector<uint32_t>& list, size_t first, size_t end)
{
    return std::vector<uint32_t>(list.begin() + long(first), list.begin() + long(std::min(end, list.size())));
}

bool drained(Bench& bench, int channel, uint64_t limit)
{
    return bench.run_until([&] { return !(bench.reg_read(channel, dma_status) & status_busy); }, limit);
}

// cfg_done of a request arriving in cycle a at a channel with no other action enabled: the first visit of
// the channel from a + 1 samples it, S0 of channel c falls on cycle 32 + c + 8n after the sys reset, and
// cfg_done follows S0 by five cycles
int quiet_latency(const Bench& bench, int channel, uint64_t arrival)
{
    uint64_t release = bench.release_cycle();
    uint64_t visit = std::max(arrival + 1, release + 32);
    while ((visit - release) % 8 != uint64_t(channel))
        visit++;
    return int(visit + 5 - arrival);
}

void align(Bench& bench, int phase)
{
    while ((bench.now() - bench.release_cycle()) % 8 != uint64_t(phase))
        bench.run(1);
}

// one request held for a number of cycles, then withdrawn unless answered, with cfg_valid low for one cycle
// after it; returns the cycle of its answer, or 0 when none came
uint64_t held_request(Bench& bench, bool write, int channel, uint32_t offset, uint32_t value, int held,
                      uint32_t* data = nullptr)
{
    uint64_t answers = bench.answers;
    bench.begin_request(write, channel, offset, value);
    for (int i = 0; i < held && bench.request_open(); i++)
        bench.run(1);
    if (bench.request_open())
        bench.withdraw();
    bench.run(1);
    if (data)
        *data = bench.last_answer_data;
    return bench.answers > answers ? bench.last_answer_cycle : 0;
}

void register_request_withdrawn(uint32_t seed, const Plants& plants)
{
    run_test("register_request_withdrawn_at_every_cycle", [&] {
        Bench bench(seed + 30, plants);
        Lists lists(bench, seed + 30, plants);
        bench.run(64);

        // quiet channels, every arrival phase of the rotation, held from one cycle to one past the answer
        int wrong = 0, trials = 0, executed = 0;
        uint32_t value = descriptor_region;
        for (int channel : {0, 3, 6}) {
            for (int phase = 0; phase < 8; phase++) {
                for (int held = 1;; held++) {
                    uint32_t before = bench.reg_read(channel, dma_next);
                    value += 32;
                    align(bench, phase);
                    uint64_t arrival = bench.now();
                    int expected = quiet_latency(bench, channel, arrival);
                    uint64_t answer = held_request(bench, true, channel, dma_next, value, held);
                    uint32_t after = bench.reg_read(channel, dma_next);
                    bool takes_effect = held >= expected;
                    bool ok = takes_effect ? answer == arrival + uint64_t(expected) && after == value
                                           : answer == 0 && after == before;
                    trials++;
                    executed += answer != 0;
                    if (!ok && ++wrong <= 4)
                        std::printf("channel %d DMA_NEXT write held %d cycles, answer expected after %d: answer %lld, "
                                    "DMA_NEXT 0x%08x (before 0x%08x, written 0x%08x)\n", channel, held, expected,
                                    answer ? (long long)(answer - arrival) : -1LL, after, before, value);

                    // a withdrawn read answers as often as a write, with the register as it stands
                    uint32_t data = 0;
                    align(bench, phase);
                    arrival = bench.now();
                    answer = held_request(bench, false, channel, dma_next, 0, held, &data);
                    ok = takes_effect ? answer == arrival + uint64_t(expected) && data == after : answer == 0;
                    if (!ok && ++wrong <= 4)
                        std::printf("channel %d DMA_NEXT read held %d cycles, answer expected after %d: answer %lld\n",
                                    channel, held, expected, answer ? (long long)(answer - arrival) : -1LL);
                    if (held > expected)
                        break;
                }
            }
        }
        CHECK_EQUAL(wrong, 0);
        std::printf("withdrawn requests on quiet channels: %d trials, %d answered\n", trials, executed);

        // a request held through a sys reset, answered at cycle 37 + c after it at the latest
        int reset_wrong = 0;
        const int channel = host_channel;
        for (int held = 1; held <= 46; held++) {
            bench.set_sys_reset(true);
            bench.run(16);
            value += 32;
            uint64_t answers = bench.answers;
            bench.begin_request(true, channel, dma_next, value);
            bench.run(48);
            bench.clear_memory_port();
            bench.set_sys_reset(false);
            for (int i = 0; i < held && bench.request_open(); i++)
                bench.run(1);
            if (bench.request_open())
                bench.withdraw();
            bench.run(1);
            uint64_t answer = bench.answers > answers ? bench.last_answer_cycle - bench.release_cycle() : 0;
            uint32_t after = bench.reg_read(channel, dma_next);
            int expected = 37 + channel;
            bool ok = held >= expected ? answer == uint64_t(expected) && after == value : answer == 0 && after == 0;
            if (!ok && ++reset_wrong <= 4)
                std::printf("request held %d cycles after a sys reset: answer in cycle %lld, DMA_NEXT 0x%08x\n", held,
                            answer ? (long long)answer : -1LL, after);
        }
        CHECK_EQUAL(reset_wrong, 0);

        // a busy channel 7, where a register action can wait for a second visit
        auto ring = lists.chain(host_channel, {{8 * 40, owned}, {8 * 24, owned}, {8 * 56, owned}}, true, 0x3100);
        lists.allow_chain(host_channel, ring);
        lists.start(host_channel, ring[0]);
        bench.run(200);
        std::mt19937 random(seed);
        int busy_wrong = 0, busy_answered = 0, busy_dropped = 0, slowest = 0;
        for (int repeat = 0; repeat < 6; repeat++) {
            for (int held = 1; held <= 22; held++) {
                // keep the ring busy: every descriptor that came back is owned again
                for (uint32_t address : ring)
                    bench.poke32(address + 0x1C, bench.peek32(address + 0x1C) | owned);
                bench.run(uint64_t(random() % 8));
                uint32_t before = bench.reg_read(host_channel, push_read_address);
                value += 8;
                bench.run(uint64_t(random() % 9));
                uint64_t arrival = bench.now();
                uint64_t answer = held_request(bench, true, host_channel, push_read_address, value, held);
                uint32_t after = bench.reg_read(host_channel, push_read_address);
                bool ok = answer ? answer <= arrival + uint64_t(held) && after == value : after == before;
                if (answer) {
                    busy_answered++;
                    slowest = std::max(slowest, int(answer - arrival));
                } else {
                    busy_dropped++;
                }
                if (!ok && ++busy_wrong <= 4)
                    std::printf("busy channel 7 write held %d cycles: answer %lld, PUSH_READ_ADDRESS 0x%08x "
                                "(before 0x%08x, written 0x%08x)\n", held,
                                answer ? (long long)(answer - arrival) : -1LL, after, before, value);
            }
        }
        std::printf("withdrawn requests on busy channel 7: %d answered, %d withdrawn, slowest answer %d cycles\n",
                    busy_answered, busy_dropped, slowest);
        CHECK_EQUAL(busy_wrong, 0);
        CHECK(busy_answered > 0 && busy_dropped > 0);
        bench.reg_write(host_channel, dma_control, 0);
        bench.run(2000);
        check_monitors(bench, lists);
    });
}

// four short descriptors complete into the held stream FIFO of the channel, the fifth fills it and stalls,
// and the next three are queued in the slots that the first three used
struct SlotFill {
    std::vector<uint32_t> list;
    uint32_t short_bytes = 0;
};

SlotFill fill_slots(Bench& bench, Lists& lists, int channel, std::mt19937& random, uint32_t tag_base)
{
    std::vector<std::pair<uint32_t, uint32_t>> shape;
    for (int i = 0; i < 4; i++)
        shape.push_back({8 * uint32_t(1 + random() % 12), owned | (i == 0 ? start_of_frame : 0u)});
    shape.push_back({8 * 320, owned});
    for (int i = 0; i < 3; i++)
        shape.push_back({8 * uint32_t(16 + random() % 48), owned});
    shape.push_back({8 * 40, owned | end_of_frame | end_of_chain});
    SlotFill fill;
    fill.list = lists.chain(channel, shape, false, tag_base);
    lists.allow_chain(channel, fill.list);
    fill.short_bytes = total_length(lists, fill.list, 0, 4);
    bench.sink_held[channel] = true;
    lists.start(channel, fill.list[0]);
    bench.run_until([&] {
        return fetched(bench, channel, fill.list[7]) && burst_into(bench, lists, channel, fill.list[4]) &&
               lists.descriptors_written_back[channel] >= 4;
    }, 40000);
    bench.run(600);
    return fill;
}

void dropped_slot_reused_after_core_reset(uint32_t seed, const Plants& plants)
{
    run_test("dropped_slot_reused_after_core_reset", [&] {
        Bench bench(seed + 40, plants);
        Lists lists(bench, seed + 40, plants);
        std::mt19937 random(seed + 40);
        SlotFill fill = fill_slots(bench, lists, 0, random, 0x2100);
        const auto& list = fill.list;
        bool queued = fetched(bench, 0, list[7]) && !burst_into(bench, lists, 0, list[5]);
        CHECK(queued);
        CHECK_EQUAL(bench.reg_read(0, dma_byte_count), fill.short_bytes);
        CHECK_EQUAL(bench.reg_read(0, dma_frame_head), list[0]);

        // the core reset drops the queued slots, and the rewind queues the head into the first of them
        uint64_t reset = bench.now();
        bench.set_core_reset(true);
        bench.sink_held[0] = false;
        bench.run(300);
        bench.received[0].clear();
        uint64_t restart = bench.now();
        bench.set_core_reset(false);
        bool finished = bench.run_until([&] { return (lists.status(list.back()) & status_done) != 0; }, 100000);
        CHECK(finished);
        bench.run(2000);

        auto cut = write_backs_of(lists, list[4], reset, restart);
        CHECK(cut.size() == 1 && cut[0].status == error_status(aborted) && cut[0].actual <= 8 * 320);
        uint32_t aborted_bytes = cut.empty() ? 0 : cut[0].actual;
        for (size_t i = 5; i < 8; i++)
            CHECK(write_backs_of(lists, list[i], 0, restart).empty());

        // after the rewind every descriptor reports its own bytes, the head in its reused slot included
        int wrong = 0;
        for (uint32_t address : list) {
            auto again = write_backs_of(lists, address, restart);
            uint32_t length = lists.read_descriptor(address).length;
            bool ok = again.size() == 1 && again[0].status == status_done && again[0].actual == length;
            if (!ok && ++wrong <= 4)
                std::printf("descriptor 0x%08x after the rewind: %zu write-backs, actual %u for %u bytes\n", address,
                            again.size(), again.empty() ? 0 : again[0].actual, length);
        }
        CHECK_EQUAL(wrong, 0);
        CHECK_EQUAL(lists.actual(list[0]), lists.read_descriptor(list[0]).length);
        CHECK_EQUAL(bench.reg_read(0, dma_byte_count), fill.short_bytes + aborted_bytes + total_length(lists, list));
        CHECK_EQUAL(bench.reg_read(0, dma_desc_count), uint32_t(5 + list.size()));
        uint32_t head_words = 0;
        for (const auto& event : bench.events)
            if (event.cycle > restart && event.source == 0 && event.code == complete_event) {
                head_words = event.payload;
                break;
            }
        CHECK_EQUAL(head_words, lists.read_descriptor(list[0]).length / 8);
        auto expected = lists.stream_of(list);
        bench.run_until([&] { return bench.received[0].size() >= expected.size(); }, 20000);
        CHECK(bench.received[0] == expected);
        report_stream(bench.received[0], expected, "after the rewind into the dropped slot");
        check_monitors(bench, lists);
    });
}

// a stop drops the queued slots, and the list started next has its first descriptor dispatched into one of
// them while the stream FIFO is still full, so a second stop finds it before its first burst; the bytes it
// reports and the resume after it are two tests on one bench
void unstarted_descriptor_after_stop(uint32_t seed, const Plants& plants)
{
    const char* bytes_test = "unstarted_descriptor_after_stop";
    const char* resume_test = "resume_after_stop_before_first_burst";
    if (std::string(bytes_test).find(test_filter()) == std::string::npos &&
        std::string(resume_test).find(test_filter()) == std::string::npos)
        return;
    Bench bench(seed + 41, plants);
    Lists lists(bench, seed + 41, plants);
    std::mt19937 random(seed + 41);
    const int c = 1;
    SlotFill fill;
    std::vector<uint32_t> next;
    uint32_t cut_bytes = 0;
    bool written = false;

    tally::run(bytes_test, [&] {
        fill = fill_slots(bench, lists, c, random, 0x2200);
        const auto& list = fill.list;
        CHECK(fetched(bench, c, list[7]) && !burst_into(bench, lists, c, list[5]));

        uint64_t stop = bench.now();
        bench.reg_write(c, dma_control, 0);
        CHECK(drained(bench, c, 20000));
        bench.run(500);
        CHECK_EQUAL(bench.reg_read(c, dma_next), list[5]);
        auto cut = write_backs_of(lists, list[4], stop);
        CHECK(cut.size() == 1 && cut[0].status == error_status(aborted));
        cut_bytes = cut.empty() ? 0 : cut[0].actual;
        for (size_t i = 5; i < 8; i++)
            CHECK(lists.status(list[i]) == 0 && lists.owned_bit(list[i]));

        // its first burst is a whole 32-word block, more than the room that the stalled one left
        next = lists.chain(c, {{8 * 64, owned}, {8 * 24, owned | end_of_chain}}, false, 0x2280);
        Descriptor unstarted = lists.read_descriptor(next[0]);
        unstarted.read = (lists.allocate_data(unstarted.length + 256) + 0xFF) & ~0xFFu;
        bench.put_descriptor(next[0], unstarted);
        lists.allow_chain(c, next);
        bench.reg_write(c, dma_next, next[0]);
        bench.reg_write(c, dma_control, run);
        bool dispatched = bench.run_until([&] {
            for (const auto& event : bench.events)
                if (event.source == c && event.code == dispatch_event && event.payload == (next[0] >> 3))
                    return true;
            return false;
        }, 20000);
        bench.run(300);
        CHECK(dispatched && !burst_into(bench, lists, c, next[0]));

        // the stopped descriptor reports none of the bytes of the slot's earlier descriptor
        uint64_t second_stop = bench.now();
        bench.reg_write(c, dma_control, 0);
        CHECK(drained(bench, c, 20000));
        bench.run(500);
        auto stopped = write_backs_of(lists, next[0], second_stop);
        written = !stopped.empty();
        CHECK_EQUAL(lists.actual(next[0]), 0u);
        CHECK(!written || (stopped.size() == 1 && stopped[0].status == error_status(aborted) && stopped[0].actual == 0));
        CHECK_EQUAL(bench.reg_read(c, dma_byte_count), fill.short_bytes + cut_bytes);
    });

    // DMA_NEXT names the first descriptor that was not run, so the stopped one is not skipped
    tally::run(resume_test, [&] {
        const auto& list = fill.list;
        uint32_t resume = bench.reg_read(c, dma_next);
        CHECK_EQUAL(resume, written ? next[1] : next[0]);
        if (resume != (written ? next[1] : next[0]))
            std::printf("stop before the first burst of 0x%08x: %s, DMA_NEXT 0x%08x\n", next[0],
                        written ? "written back" : "not written back", resume);

        // what the FIFO held, then the list from DMA_NEXT
        auto held = lists.stream_of(part(list, 0, 4));
        auto partial = lists.data_of(lists.read_descriptor(list[4]).read, cut_bytes);
        held.insert(held.end(), partial.begin(), partial.end());
        bench.sink_held[c] = false;
        bench.run_until([&] { return bench.received[c].size() >= held.size(); }, 20000);
        bench.run(200);
        CHECK(bench.received[c] == held);
        report_stream(bench.received[c], held, "stream FIFO after the stops");
        bench.received[c].clear();
        bench.reg_write(c, dma_control, run);
        bool finished = bench.run_until([&] { return (lists.status(next[1]) & status_done) != 0; }, 40000);
        CHECK(finished);
        bench.run(1000);
        auto expected = lists.stream_of(written ? part(next, 1, 2) : next);
        CHECK(bench.received[c] == expected);
        report_stream(bench.received[c], expected, "resumed after the stop before the first burst");
        CHECK_EQUAL(bench.reg_read(c, dma_byte_count),
                    fill.short_bytes + cut_bytes + total_length(lists, next, written ? 1 : 0));
        check_monitors(bench, lists);
    });
}

bool dispatched(const Bench& bench, int channel, uint32_t descriptor, uint64_t from = 0)
{
    for (const auto& event : bench.events)
        if (event.cycle >= from && event.source == channel && event.code == dispatch_event &&
            event.payload == (descriptor >> 3))
            return true;
    return false;
}

// D0 is the 64 words of the stream FIFO, so with the sink held D1 is dispatched and waits for room for its
// first burst; D1 to D3 are 64 to 1,024 bytes
std::vector<uint32_t> first_burst_wait_list(Bench& bench, Lists& lists, int c, std::mt19937& random, uint32_t tag_base)
{
    bool frames = c < 6;
    std::vector<std::pair<uint32_t, uint32_t>> shape = {{8 * 64, owned | (frames ? start_of_frame : 0u)}};
    for (int i = 0; i < 3; i++)
        shape.push_back({8 * uint32_t(8 + random() % 121), owned});
    shape.back().second |= end_of_chain | (frames ? end_of_frame : 0u);
    auto list = lists.chain(c, shape, false, tag_base);
    lists.allow_chain(c, list);
    bench.sink_held[c] = true;
    return list;
}

// D0 in the FIFO and written back, D1 dispatched without a burst
bool first_burst_waits(Bench& bench, Lists& lists, int c, const std::vector<uint32_t>& list)
{
    return lists.status(list[0]) == status_done && lists.actual(list[0]) == 8 * 64 && dispatched(bench, c, list[1]) &&
           !burst_into(bench, lists, c, list[1]) && bench.fifo_level(c, false) == 64;
}

// a fetch fails while D1 waits for its first burst, with nothing queued behind D1 (D2 fails) or with D2
// queued (D3 fails); the failing descriptor stays unowned until then, so its polls put the failed fetch
// after the dispatch
void fetch_error_before_first_burst(uint32_t seed, const Plants& plants)
{
    run_test("fetch_error_before_first_burst", [&] {
        Bench bench(seed + 200, plants);
        Lists lists(bench, seed + 200, plants);
        std::mt19937 random(seed + 200);
        const int c = host_channel;
        for (int queued : {0, 1}) {
            auto list = first_burst_wait_list(bench, lists, c, random, 0x8900 + 0x10 * uint32_t(queued));
            uint32_t failing = list[size_t(2 + queued)];
            bench.poke32(failing + 0x1C, lists.read_descriptor(failing).control & ~owned);
            lists.start(c, list[0]);
            bool waiting = bench.run_until([&] {
                return first_burst_waits(bench, lists, c, list) && fetched(bench, c, failing);
            }, 20000);
            bench.run(300);
            CHECK(waiting && first_burst_waits(bench, lists, c, list));

            bool injected = false;
            bench.read_error = [&](int port, uint32_t address, int) {
                if (port != c || address != failing || injected)
                    return -1;
                injected = true;
                return 0;
            };
            bool halted = bench.run_until([&] { return (bench.reg_read(c, dma_status) & status_halted) != 0; }, 20000);
            bench.read_error = nullptr;
            bench.run(500);
            CHECK(injected && halted);
            CHECK(!burst_into(bench, lists, c, list[1]));
            uint32_t status = bench.reg_read(c, dma_status);
            CHECK_EQUAL((status >> 8) & 0xF, uint32_t(memory_error));
            CHECK_EQUAL(status & status_busy, 0u);

            // D1 keeps its place, or is ended with code 5 and no bytes
            auto ended = write_backs_of(lists, list[1]);
            bool written = !ended.empty();
            CHECK(!written || (ended.size() == 1 && ended[0].status == error_status(aborted) && ended[0].actual == 0));
            uint32_t resume = bench.reg_read(c, dma_next);
            uint32_t first_not_run = written ? list[2] : list[1];
            CHECK_EQUAL(resume, first_not_run);
            if (resume != first_not_run)
                std::printf("fetch error with %d queued behind the waiting descriptor: D1 %s, DMA_NEXT 0x%08x, "
                            "expected 0x%08x\n", queued, written ? "written back" : "not written back", resume,
                            first_not_run);
            CHECK(written ? !lists.owned_bit(list[1]) : lists.status(list[1]) == 0 && lists.owned_bit(list[1]));
            lists.check_done(list[0], "before the fetch error");
            CHECK(!lists.owned_bit(list[0]));
            for (size_t i = 2; i < list.size(); i++)
                CHECK(lists.status(list[i]) == 0 && lists.owned_bit(list[i]) == (list[i] != failing));

            // the FIFO holds D0 alone
            auto held = lists.stream_of({list[0]});
            bench.sink_held[c] = false;
            bench.run(2000);
            CHECK(bench.received[c] == held);
            report_stream(bench.received[c], held, "stream FIFO at the fetch error");

            // CLEAR_ERROR resumes at DMA_NEXT
            bench.poke32(failing + 0x1C, lists.read_descriptor(failing).control | owned);
            bench.received[c].clear();
            bench.reg_write(c, dma_control, run | clear_error);
            bool finished = bench.run_until([&] { return (lists.status(list[3]) & status_done) != 0; }, 40000);
            CHECK(finished);
            bench.run(1000);
            auto rest = part(list, written ? 2 : 1, list.size());
            auto expected = lists.stream_of(rest);
            CHECK(bench.received[c] == expected);
            report_stream(bench.received[c], expected, "resumed after the fetch error");
            for (uint32_t address : rest) {
                lists.check_done(address, "resumed after the fetch error");
                CHECK(!lists.owned_bit(address));
            }
            CHECK_EQUAL(uint64_t(bench.reg_read(c, dma_byte_count)), lists.bytes_written_back[c]);
            CHECK_EQUAL(bench.reg_read(c, dma_desc_count), lists.descriptors_written_back[c]);
            bench.reg_write(c, dma_control, 0);
            bench.run(500);
            bench.received[c].clear();
        }
        check_monitors(bench, lists);
    });
}

// D2 fails its check while D1 waits for its first burst, and nothing may halt before D1 has run
void check_error_behind_first_burst_wait(uint32_t seed, const Plants& plants)
{
    run_test("check_error_behind_first_burst_wait", [&] {
        Bench bench(seed + 210, plants);
        Lists lists(bench, seed + 210, plants);
        std::mt19937 random(seed + 210);
        const int c = host_channel;
        auto list = first_burst_wait_list(bench, lists, c, random, 0x8A00);
        Descriptor failing = lists.read_descriptor(list[2]);
        failing.read += 4;
        bench.put_descriptor(list[2], failing);
        lists.start(c, list[0]);
        bool waiting = bench.run_until([&] { return first_burst_waits(bench, lists, c, list) && fetched(bench, c, list[2]); },
                                       20000);
        bench.run(2000);
        CHECK(waiting && first_burst_waits(bench, lists, c, list));
        uint32_t status = bench.reg_read(c, dma_status);
        CHECK_EQUAL(status & (status_busy | status_halted), status_busy);
        CHECK(write_backs_of(lists, list[1]).empty() && write_backs_of(lists, list[2]).empty());
        CHECK(!fetched(bench, c, list[3]));

        bench.sink_held[c] = false;
        bool halted = bench.run_until([&] { return (bench.reg_read(c, dma_status) & status_halted) != 0; }, 40000);
        bench.run(500);
        CHECK(halted);
        status = bench.reg_read(c, dma_status);
        CHECK_EQUAL((status >> 8) & 0xF, uint32_t(bad_address));
        CHECK_EQUAL(status & status_busy, 0u);
        CHECK_EQUAL(bench.reg_read(c, dma_next), list[2]);
        auto expected = lists.stream_of(part(list, 0, 2));
        CHECK(bench.received[c] == expected);
        report_stream(bench.received[c], expected, "ahead of the check error");
        lists.check_done(list[0], "ahead of the check error");
        lists.check_done(list[1], "ahead of the check error");
        lists.check_error(list[2], bad_address, "check error behind the waiting descriptor");
        CHECK_EQUAL(lists.actual(list[2]), 0u);
        CHECK(!lists.owned_bit(list[0]) && !lists.owned_bit(list[1]) && !lists.owned_bit(list[2]));
        CHECK(lists.status(list[3]) == 0 && lists.owned_bit(list[3]) && !fetched(bench, c, list[3]));
        CHECK_EQUAL(bench.reg_read(c, dma_byte_count), total_length(lists, list, 0, 2));
        CHECK_EQUAL(bench.reg_read(c, dma_desc_count), 3u);
        check_monitors(bench, lists);
    });
}

// a core reset while D1 of channel 0 waits for its first burst; four short descriptors W0 to W3 open the
// frame and leave their rows in every slot, and D0 is owned only once the sink has taken them and is held,
// so D1 is dispatched into a slot with an earlier row
void core_reset_before_first_burst(uint32_t seed, const Plants& plants)
{
    run_test("core_reset_before_first_burst", [&] {
        Bench bench(seed + 220, plants);
        Lists lists(bench, seed + 220, plants);
        std::mt19937 random(seed + 220);
        const int c = 0;
        std::vector<std::pair<uint32_t, uint32_t>> shape;
        for (int i = 0; i < 4; i++)
            shape.push_back({8 * uint32_t(1 + random() % 12), owned | (i == 0 ? start_of_frame : 0u)});
        shape.push_back({8 * 64, 0});
        for (int i = 0; i < 3; i++)
            shape.push_back({8 * uint32_t(8 + random() % 121), owned});
        shape.back().second |= end_of_frame | end_of_chain;
        auto list = lists.chain(c, shape, false, 0x8B00);
        lists.allow_chain(c, list);
        for (uint32_t address : list)
            lists.set_frame(address, 0);
        auto waiting_part = part(list, 4, 8);

        // W0 to W3 stream out while D0 is polled
        lists.start(c, list[0]);
        auto opening = lists.stream_of(part(list, 0, 4));
        bool opened = bench.run_until([&] {
            return bench.received[c].size() == opening.size() && lists.descriptors_written_back[c] == 4 &&
                   fetched(bench, c, list[4]);
        }, 20000);
        bench.sink_held[c] = true;
        bench.poke32(list[4] + 0x1C, owned);
        bool waiting = bench.run_until([&] { return first_burst_waits(bench, lists, c, waiting_part); }, 20000);
        bench.run(500);
        CHECK(opened && bench.received[c] == opening);
        CHECK(waiting && first_burst_waits(bench, lists, c, waiting_part));
        CHECK_EQUAL(bench.reg_read(c, dma_frame_head), list[0]);

        uint64_t reset = bench.now();
        bench.set_core_reset(true);
        bench.sink_held[c] = false;
        bench.run(300);
        bench.received[c].clear();

        // the refetch of the frame head stays in flight long enough to read DMA_NEXT
        bench.read_latency_min = bench.read_latency_max = 600;
        uint64_t restart = bench.now();
        bench.set_core_reset(false);
        bool refetched = bench.run_until([&] { return fetched(bench, c, list[0], restart); }, 20000);
        uint32_t head_next = bench.reg_read(c, dma_next);
        bench.read_latency_min = 6;
        bench.read_latency_max = 40;
        uint64_t refetch = 0;
        for (const auto& command : bench.all_commands())
            if (command.cycle >= restart && command.port == c && !command.write && command.address == list[0]) {
                refetch = command.cycle;
                break;
            }
        CHECK(refetched);
        CHECK_EQUAL(head_next, list[0]);
        CHECK_EQUAL(first_fetch(bench, c, reset), list[0]);

        bool finished = bench.run_until([&] { return (lists.status(list.back()) & status_done) != 0; }, 40000);
        auto expected = lists.stream_of(list);
        bench.run_until([&] { return bench.received[c].size() >= expected.size(); }, 20000);
        bench.run(1000);
        CHECK(finished);
        CHECK(bench.received[c] == expected);
        report_stream(bench.received[c], expected, "after the core reset before the first burst");

        // D1 ends with code 5 and no bytes, or without a write-back
        auto ended = write_backs_of(lists, list[5], reset, refetch);
        CHECK(ended.empty() || (ended.size() == 1 && ended[0].status == error_status(aborted) && ended[0].actual == 0));
        for (size_t i = 0; i < list.size(); i++)
            if (i != 5)
                CHECK(write_backs_of(lists, list[i], reset, refetch).empty());
        CHECK(write_backs_of(lists, list[6], 0, refetch).empty() && write_backs_of(lists, list[7], 0, refetch).empty());
        int wrong = 0;
        for (uint32_t address : list) {
            auto again = write_backs_of(lists, address, refetch);
            uint32_t length = lists.read_descriptor(address).length;
            bool ok = again.size() == 1 && again[0].status == status_done && again[0].actual == length &&
                      lists.owned_bit(address);
            if (!ok && ++wrong <= 4)
                std::printf("0x%08x after the rewind: %zu write-backs, actual %u of %u bytes\n", address,
                            again.size(), again.empty() ? 0 : again[0].actual, length);
        }
        CHECK_EQUAL(wrong, 0);
        uint32_t status = bench.reg_read(c, dma_status);
        CHECK_EQUAL(status & (status_busy | status_halted | 0xF00u), 0u);
        CHECK_EQUAL(bench.reg_read(c, dma_frame_head), list[0]);
        CHECK_EQUAL(uint64_t(bench.reg_read(c, dma_byte_count)), lists.bytes_written_back[c]);
        CHECK_EQUAL(bench.reg_read(c, dma_desc_count), lists.descriptors_written_back[c]);
        CHECK_EQUAL(lists.bytes_written_back[c], uint64_t(total_length(lists, list, 0, 5) + total_length(lists, list)));
        check_monitors(bench, lists);
    });
}

// a register access of channel 0 takes the first visit in which its rewind is enabled; the core reset ends in
// every phase of the rotation and the access arrives at every cycle offset after it
void register_access_takes_rewind_visit(uint32_t seed, const Plants& plants)
{
    run_test("register_access_takes_rewind_visit", [&] {
        Bench bench(seed + 50, plants);
        Lists lists(bench, seed + 50, plants);
        std::vector<uint32_t> list[channels];
        for (int c = 0; c < 6; c++) {
            list[c] = lists.chain(c, {{8 * 320, owned | start_of_frame}, {8 * 320, owned | end_of_frame | end_of_chain}},
                                  false, 0x3000 + 0x10 * uint32_t(c));
            lists.allow_chain(c, list[c]);
        }
        for (int c : {4, 5, 0, 1, 2, 3})
            lists.start(c, list[c][0]);
        bench.run(500);

        uint64_t first_rewind[channels] = {};
        std::vector<uint64_t> register_visits;
        bench.after_cycle = [&] {
            if (bench.top().core_in_reset)
                return;
            for (int c = 0; c < 6; c++)
                if (bit(bench.rewinding(), c) && !first_rewind[c])
                    first_rewind[c] = bench.now();
            if (bench.register_in_execution(0) && bit(bench.core_abort(), 0))
                register_visits.push_back(bench.now());
        };

        int failed_restarts = 0, taken = 0, taken_last = 0;
        for (int phase = 0; phase < 8; phase++) {
            for (int offset = 0; offset < 16; offset++) {
                bench.set_core_reset(true);
                bench.run(400);
                for (int c = 0; c < 4; c++)
                    bench.received[c].clear();
                align(bench, phase);
                std::fill(first_rewind, first_rewind + channels, 0);
                register_visits.clear();
                uint64_t fall = bench.now();
                bench.set_core_reset(false);
                bench.run(uint64_t(offset));
                bench.reg_read(0, dma_status);
                bench.run_until([&] {
                    for (int c = 0; c < 4; c++)
                        if (bench.received[c].size() < 32)
                            return false;
                    return true;
                }, 4000);

                // every channel goes back to its frame head and streams it from its first word
                bool ok = true;
                for (int c = 0; c < 6; c++) {
                    if (first_fetch(bench, c, fall) != list[c][0])
                        ok = false;
                    if (c < 4) {
                        auto expected = lists.stream_of({list[c][0]});
                        size_t count = std::min(bench.received[c].size(), expected.size());
                        if (count == 0 || !std::equal(bench.received[c].begin(), bench.received[c].begin() + long(count),
                                                      expected.begin()))
                            ok = false;
                    }
                }
                if (!ok && ++failed_restarts <= 4) {
                    std::printf("restart in phase %d with the access %d cycles after it:", phase, offset);
                    for (int c = 0; c < 6; c++)
                        std::printf(" channel %d fetches 0x%08x%s", c, first_fetch(bench, c, fall),
                                    c < 4 ? (bench.received[c].empty() ? " and streams nothing" : "") : "");
                    std::printf("\n");
                }

                // the access took a visit of channel 0 after another channel had rewound, so the grant was set
                uint64_t earliest = 0;
                for (int c = 1; c < 6; c++)
                    if (first_rewind[c] && (!earliest || first_rewind[c] < earliest))
                        earliest = first_rewind[c];
                for (uint64_t visit : register_visits) {
                    taken += earliest && earliest < visit;
                    taken_last += earliest && earliest + 5 <= visit;
                }
            }
        }
        bench.after_cycle = nullptr;
        std::printf("register access in the rewind visit of channel 0: %d restarts, %d of them after a rewind five "
                    "cycles earlier\n", taken, taken_last);
        CHECK_EQUAL(failed_restarts, 0);
        CHECK(taken > 0 && taken_last > 0);
        for (int c : {0, 1, 2, 3, 4, 5})
            bench.reg_write(c, dma_control, 0);
        bench.run(2000);
        check_monitors(bench, lists);
    });
}

// frame pair F0 is complete and channels 4 and 5 both run the END_OF_FRAME row of F1 when the core is reset
void core_reset_in_end_of_frame_rows(uint32_t seed, const Plants& plants)
{
    run_test("core_reset_in_end_of_frame_rows", [&] {
        Bench bench(seed + 60, plants);
        Lists lists(bench, seed + 60, plants);
        const uint32_t row = 8 * 40;
        std::vector<uint32_t> list[channels];
        std::vector<uint64_t> sent[channels];
        for (int c = 0; c < 6; c++) {
            list[c] = lists.chain(c, {{row, owned | start_of_frame}, {row, owned}, {row, owned | end_of_frame},
                                      {row, owned | start_of_frame}, {row, owned}, {row, owned | end_of_frame},
                                      {row, owned | start_of_frame}, {row, owned},
                                      {row, owned | end_of_frame | end_of_chain}},
                                  false, 0x4000 + 0x100 * uint32_t(c));
            lists.allow_chain(c, list[c]);
            for (size_t i = 0; i < list[c].size(); i++)
                lists.set_frame(list[c][i], int(i / 3));
            if (c >= 4) {
                sent[c] = lists.random_words(9 * row / 8);
                // F0 whole and F1 short of its last eight words
                bench.to_send[c].assign(sent[c].begin(), sent[c].begin() + long(6 * row / 8 - 8));
            }
        }
        for (int c : {4, 5, 0, 1, 2, 3})
            lists.start(c, list[c][0]);
        bool in_rows = bench.run_until([&] {
            for (int c : {4, 5})
                if (!bench.to_send[c].empty() || !burst_into(bench, lists, c, list[c][5]) || lists.end_of_frames(c) < 1)
                    return false;
            return true;
        }, 100000);
        bench.run(300);
        CHECK(in_rows);
        uint32_t tag_f0[channels];
        for (int c = 0; c < 6; c++)
            tag_f0[c] = lists.read_descriptor(list[c][2]).tag;
        for (int c : {4, 5})
            CHECK(write_backs_of(lists, list[c][5]).empty());

        uint64_t reset = bench.now();
        for (int c = 0; c < 4; c++)
            bench.received[c].clear();
        bench.set_core_reset(true);
        bench.run(300);
        uint64_t restart = bench.now();
        bench.set_core_reset(false);

        // the END_OF_FRAME rows are written back with code 5 and complete nothing
        for (int c : {4, 5}) {
            auto cut = write_backs_of(lists, list[c][5], reset, restart);
            CHECK(cut.size() == 1 && cut[0].status == error_status(aborted));
            CHECK_EQUAL(bench.reg_read(c, dma_frame_tag), tag_f0[c]);
        }
        CHECK_EQUAL(uint32_t(bench.top().display_frame_tag), tag_f0[4]);
        bench.run(200);
        for (int c = 0; c < 6; c++) {
            CHECK_EQUAL(first_fetch(bench, c, restart), list[c][3]);
            CHECK_EQUAL(bench.reg_read(c, dma_frame_head), list[c][3]);
        }

        // the core restarts the pair at F1, and F1 and F2 run whole on every channel
        for (int c : {4, 5})
            bench.to_send[c].assign(sent[c].begin() + long(3 * row / 8), sent[c].end());
        bool finished = bench.run_until([&] {
            for (int c = 0; c < 6; c++)
                if (!(lists.status(list[c].back()) & status_done))
                    return false;
            return bench.to_send[4].empty() && bench.to_send[5].empty();
        }, 200000);
        CHECK(finished);
        bench.run(3000);
        int wrong = 0;
        for (int c = 0; c < 6; c++) {
            for (size_t i = 3; i < 9; i++) {
                uint32_t address = list[c][i];
                bool ok = lists.status(address) == status_done &&
                          lists.actual(address) == lists.read_descriptor(address).length;
                if (!ok && ++wrong <= 4)
                    std::printf("channel %d row %zu: status 0x%x actual %u\n", c, i, lists.status(address),
                                lists.actual(address));
            }
            if (c < 4) {
                auto expected = lists.stream_of(part(list[c], 3, 9));
                CHECK(bench.received[c] == expected);
                report_stream(bench.received[c], expected, ("after F1 was redone, channel " + std::to_string(c)).c_str());
            } else {
                std::vector<uint64_t> stored;
                for (uint32_t address : list[c]) {
                    Descriptor d = lists.read_descriptor(address);
                    auto words = lists.data_of(d.write, d.length);
                    stored.insert(stored.end(), words.begin(), words.end());
                }
                CHECK(stored == sent[c]);
            }
            CHECK_EQUAL(bench.reg_read(c, dma_frame_tag), lists.read_descriptor(list[c][8]).tag);
            int owned_left = 0;
            for (uint32_t address : list[c])
                owned_left += lists.owned_bit(address);
            CHECK_EQUAL(owned_left, 0);
        }
        CHECK_EQUAL(wrong, 0);
        check_monitors(bench, lists);
    });
}

// the display side of channel 6: a two-line buffer written one word every second cycle, a raster of display
// lines that shows each source line twice, holds line 0 of a frame until display line 0, and pulses
// display_vblank at the start of vertical blanking
class DisplayModel {
public:
    DisplayModel(Bench& bench, int words_per_line, int lines, int line_cycles, int blank_lines)
        : bench_(bench), width_(words_per_line), lines_(lines), line_cycles_(line_cycles),
          total_lines_(2 * lines + blank_lines)
    {
        bench_.display_accepts = [this] { return tokens_.size() <= 1 && (bench_.now() & 1) == 0; };
        bench_.after_cycle = [this] { step(); };
    }
    ~DisplayModel()
    {
        bench_.display_accepts = nullptr;
        bench_.after_cycle = nullptr;
        bench_.vblank = false;
    }

    struct Frame {
        int pulse;       // pulses before its display line 0
        bool active = false;
        uint32_t list = 0;
        int lines = 0;   // source lines shown in order from the same list
        int underruns = 0;
        bool mixed = false;
    };
    std::vector<Frame> frames;
    std::vector<uint32_t> pulse_tags;

    int display_line() const { return int((bench_.now() / uint64_t(line_cycles_)) % uint64_t(total_lines_)); }

private:
    struct Token {
        int line;
        std::vector<uint64_t> words;
    };

    void step()
    {
        auto& words = bench_.received[display_channel];
        for (; taken_ < words.size(); taken_++) {
            writing_.push_back(words[taken_]);
            if (int(writing_.size()) == width_) {
                tokens_.push_back(Token{source_line_, writing_});
                writing_.clear();
                source_line_ = (source_line_ + 1) % lines_;
            }
        }

        uint64_t position = bench_.now() % (uint64_t(total_lines_) * uint64_t(line_cycles_));
        int y = int(position / uint64_t(line_cycles_));
        bool line_start = position % uint64_t(line_cycles_) == 0;
        bench_.vblank = line_start && y == 2 * lines_;
        if (bench_.vblank)
            pulse_tags.push_back(uint32_t(bench_.top().display_frame_tag));
        if (!line_start)
            return;

        // a source line is handed back after its second display line
        if (y > 0 && y <= 2 * lines_ && (y - 1) % 2 == 1 && active_ && shown_ && !tokens_.empty())
            tokens_.pop_front();
        shown_ = false;
        if (y >= 2 * lines_)
            return;

        if (y == 0) {
            frames.push_back(Frame{int(pulse_tags.size())});
            active_ = !tokens_.empty() && tokens_.front().line == 0;
            if (active_)
                frames.back().active = true, frames.back().list = uint32_t(tokens_.front().words[0] >> 32);
            else if (!tokens_.empty())
                tokens_.pop_front();
        } else if (!active_) {
            if (!tokens_.empty() && tokens_.front().line != 0)
                tokens_.pop_front();
            return;
        }
        if (!active_)
            return;
        Frame& frame = frames.back();
        int needed = y / 2;
        if (tokens_.empty() || tokens_.front().line != needed) {
            frame.underruns++;
            if (!tokens_.empty())
                tokens_.pop_front();
            return;
        }
        shown_ = true;
        if (y % 2 == 1)
            return;
        const Token& token = tokens_.front();
        for (int i = 0; i < width_; i++)
            if (token.words[size_t(i)] != ((uint64_t(frame.list) << 32) | uint32_t(needed * width_ + i)))
                frame.mixed = true;
        frame.lines++;
    }

    Bench& bench_;
    int width_, lines_, line_cycles_, total_lines_;
    std::deque<Token> tokens_;
    std::vector<uint64_t> writing_;
    size_t taken_ = 0;
    int source_line_ = 0;
    bool active_ = false, shown_ = false;
};

void display_frames_against_line_zero_hold(uint32_t seed, const Plants& plants)
{
    run_test("display_frames_against_line_zero_hold", [&] {
        Bench bench(seed + 70, plants);
        Lists lists(bench, seed + 70, plants);
        std::mt19937 random(seed + 70);
        const int width = 32, lines = 16, line_cycles = 600, blank_lines = 4;
        const uint32_t part_bytes = 8 * uint32_t(width * lines / 4);

        // four display lists and the list started by RUN, each one frame of four descriptors
        auto display_list = [&] {
            std::vector<uint32_t> heads;
            for (int i = 0; i < 4; i++)
                heads.push_back(lists.allocate_descriptor());
            for (int i = 0; i < 4; i++) {
                Descriptor d;
                d.length = part_bytes;
                d.read = lists.allocate_data(part_bytes);
                d.next = i < 3 ? heads[size_t(i + 1)] : heads[0];
                d.control = owned | (i == 3 ? end_of_frame : 0u);
                d.tag = heads[0];
                bench.put_descriptor(heads[size_t(i)], d);
                lists.allow(display_channel, d.read, d.length);
                for (uint32_t word = 0; word < part_bytes / 8; word++)
                    bench.memory[d.read / 8 + word] = (uint64_t(heads[0]) << 32) | (uint32_t(i) * part_bytes / 8 + word);
            }
            return heads;
        };
        auto started = display_list();
        std::vector<std::vector<uint32_t>> shown_lists;
        for (int i = 0; i < 3; i++)
            shown_lists.push_back(display_list());

        // channels 4 and 5 complete one frame for every word batch, tagged with the display lists in turn
        const int tag_frames = 12;
        std::vector<std::pair<uint32_t, uint32_t>> shape(tag_frames, {8 * 8, owned | start_of_frame | end_of_frame});
        shape.back().second |= end_of_chain;
        std::vector<uint32_t> tagger[channels];
        for (int c : {4, 5}) {
            tagger[c] = lists.chain(c, shape, false, 0);
            for (int f = 0; f < tag_frames; f++) {
                bench.poke32(tagger[c][size_t(f)] + 0x18, shown_lists[size_t(f) % 3][0]);
                lists.set_frame(tagger[c][size_t(f)], f);
            }
            lists.allow_chain(c, tagger[c]);
            lists.start(c, tagger[c][0]);
        }
        int tagged = 0;
        auto next_tag = [&] {
            for (int c : {4, 5}) {
                auto words = lists.random_words(8);
                bench.to_send[c].insert(bench.to_send[c].end(), words.begin(), words.end());
            }
            tagged++;
            bench.run_until([&] { return bench.top().display_frame_tag == shown_lists[size_t(tagged - 1) % 3][0]; },
                            5000);
        };
        next_tag();

        // RUN lands in the active area, so line 0 of the started list waits in the display for display line 0
        DisplayModel display(bench, width, lines, line_cycles, blank_lines);
        bench.run_until([&] { return display.display_line() == 3 + int(random() % 20); }, 100000);
        lists.start(display_channel, started[0]);

        const int frames = 8;
        for (int frame = 0; frame < frames; frame++) {
            size_t pulses = display.pulse_tags.size();
            bench.run_until([&] { return display.pulse_tags.size() > pulses; }, 100000);
            bench.run_until([&] { return display.display_line() == 6; }, 100000);
            next_tag();
        }
        bench.run_until([&] { return display.display_line() == 2 * lines + 1; }, 100000);

        // after the list started by RUN, the frame shown after each pulse is the one its latched tag names
        int checked = 0, wrong = 0;
        bool started_shown = false;
        for (const auto& frame : display.frames) {
            if (frame.pulse == 0 || (!started_shown && !frame.active))
                continue;
            uint32_t tag = display.pulse_tags[size_t(frame.pulse - 1)];
            bool ok;
            if (!started_shown) {
                ok = frame.list == started[0];
                started_shown = true;
            } else {
                ok = frame.active && frame.list == tag;
                checked++;
            }
            ok = ok && frame.lines == lines && frame.underruns == 0 && !frame.mixed;
            if (!ok && ++wrong <= 4)
                std::printf("display frame after pulse %d (tag 0x%08x): %s list 0x%08x, %d lines, %d underruns%s\n",
                            frame.pulse, tag, frame.active ? "shows" : "black,", frame.list, frame.lines,
                            frame.underruns, frame.mixed ? ", lines of other lists" : "");
        }
        std::printf("display: %zu pulses, %d tagged frames checked\n", display.pulse_tags.size(), checked);
        CHECK(started_shown);
        CHECK(checked >= frames - 2);
        CHECK_EQUAL(wrong, 0);
        for (size_t i = 1; i < display.pulse_tags.size(); i++)
            CHECK(display.pulse_tags[i] != display.pulse_tags[i - 1] || i < 2);
        for (uint32_t address : started)
            CHECK(!lists.owned_bit(address));
        for (const auto& heads : shown_lists)
            for (uint32_t address : heads)
                CHECK(lists.owned_bit(address));
        bench.reg_write(display_channel, dma_control, 0);
        check_monitors(bench, lists);
    });
}

// every stream at its full-size rate on descriptors of the minimum length, with descriptor commands held
// at the arbiter so that their round trip is the 300 cycles of the DMA chapter (Rates)
void minimum_length_descriptors_at_full_load(uint32_t seed, const Plants& plants)
{
    run_test("minimum_length_descriptors_at_full_load", [&] {
        Bench bench(seed + 80, plants);
        Lists lists(bench, seed + 80, plants);
        bench.descriptor_wait = 260;
        // 30.72 MB/s for channels 0 to 5 and 61.35 MB/s for channel 6, in 64-bit words at 62.5 MHz
        const double core_rate = 30.72e6 / 8 / 62.5e6, display_rate = 61.35e6 / 8 / 62.5e6;
        const uint32_t length = plants.short_descriptors ? 40 : 1024;
        const int per_frame = 4;
        const int frames = plants.short_descriptors ? 48 : 8;
        std::vector<uint32_t> list[channels];
        std::vector<uint64_t> sent[channels];
        for (int c = 0; c < 6; c++) {
            std::vector<std::pair<uint32_t, uint32_t>> shape;
            for (int f = 0; f < frames; f++)
                for (int i = 0; i < per_frame; i++)
                    shape.push_back({length, owned | (i == 0 ? start_of_frame : 0u) |
                                                 (i == per_frame - 1 ? end_of_frame : 0u)});
            shape.back().second |= end_of_chain;
            list[c] = lists.chain(c, shape, false, 0x5000 + 0x1000 * uint32_t(c));
            lists.allow_chain(c, list[c]);
            for (size_t i = 0; i < list[c].size(); i++)
                lists.set_frame(list[c][i], int(i) / per_frame);
            bench.pace[c] = core_rate;
            bench.paced_words[c] = uint64_t(frames * per_frame) * length / 8;
            if (c >= 4) {
                sent[c] = lists.random_words(size_t(frames * per_frame) * length / 8);
                bench.to_send[c].assign(sent[c].begin(), sent[c].end());
            }
        }
        std::vector<std::pair<uint32_t, uint32_t>> display_shape(size_t(2 * frames * per_frame), {length, owned});
        display_shape.back().second |= end_of_frame | end_of_chain;
        list[display_channel] = lists.chain(display_channel, display_shape, false, 0x6000);
        lists.allow_chain(display_channel, list[display_channel]);
        bench.pace[display_channel] = display_rate;
        bench.paced_words[display_channel] = display_shape.size() * length / 8;
        for (int c : {4, 5, 0, 1, 2, 3, 6})
            lists.start(c, list[c][0]);

        uint64_t start = bench.now();
        bool finished = bench.run_until([&] {
            if (bench.now() % 64 != 0)
                return false;
            for (int c : {0, 1, 2, 3, 4, 5, 6})
                if (!(lists.status(list[c].back()) & status_done))
                    return false;
            return true;
        }, 400000);
        CHECK(finished);
        bench.run(3000);

        // a stream that falls more than one stream FIFO behind its rate misses it
        std::printf("full load on %u-byte descriptors in %llu cycles, words owed at most:", length,
                    (unsigned long long)(bench.now() - start));
        for (int c : {0, 1, 2, 3, 4, 5, 6})
            std::printf(" %.1f", bench.most_owed[c]);
        std::printf("\n");
        for (int c : {0, 1, 2, 3, 4, 5, 6})
            CHECK(bench.most_owed[c] <= 64);
        int wrong = 0;
        for (int c : {0, 1, 2, 3, 4, 5, 6})
            for (uint32_t address : list[c])
                if (lists.status(address) != status_done || lists.actual(address) != length)
                    wrong++;
        CHECK_EQUAL(wrong, 0);
        for (int c : {0, 1, 2, 3, 6}) {
            auto expected = lists.stream_of(list[c]);
            CHECK(bench.received[c] == expected);
            report_stream(bench.received[c], expected, ("full load, channel " + std::to_string(c)).c_str());
        }
        for (int c : {4, 5}) {
            std::vector<uint64_t> stored;
            for (uint32_t address : list[c]) {
                auto words = lists.data_of(lists.read_descriptor(address).write, length);
                stored.insert(stored.end(), words.begin(), words.end());
            }
            CHECK(stored == sent[c]);
        }
        check_monitors(bench, lists);
    });
}

// a rewind in F0, then F1 after the first pair, and the frame head and the ownership of every descriptor
// after each pair
void frame_pairs_after_rewind(uint32_t seed, const Plants& plants)
{
    run_test("frame_pairs_after_rewind", [&] {
        Bench bench(seed + 90, plants);
        Lists lists(bench, seed + 90, plants);
        const uint32_t row = 8 * 48;
        const int frames = 4;
        std::vector<uint32_t> list[channels];
        std::vector<uint64_t> sent[channels];
        for (int c = 0; c < 6; c++) {
            std::vector<std::pair<uint32_t, uint32_t>> shape;
            for (int f = 0; f < frames; f++) {
                shape.push_back({row, owned | start_of_frame});
                shape.push_back({row, owned | end_of_frame});
            }
            shape.back().second |= end_of_chain;
            list[c] = lists.chain(c, shape, false, 0x7000 + 0x100 * uint32_t(c));
            lists.allow_chain(c, list[c]);
            for (size_t i = 0; i < list[c].size(); i++)
                lists.set_frame(list[c][i], int(i / 2));
            if (c >= 4)
                sent[c] = lists.random_words(size_t(frames) * 2 * row / 8);
        }
        auto feed = [&](int frame, uint32_t words) {
            for (int c : {4, 5})
                bench.to_send[c].assign(sent[c].begin() + long(size_t(frame) * 2 * row / 8),
                                        sent[c].begin() + long(size_t(frame) * 2 * row / 8 + words));
        };
        auto core_reset = [&] {
            bench.run_until([&] { return bench.to_send[4].empty() && bench.to_send[5].empty(); }, 100000);
            bench.run(100);
            bench.set_core_reset(true);
            bench.run(300);
            bench.set_core_reset(false);
        };

        // after pair p the head is F(p), F(p - 1) and everything before it is returned, and nothing walked twice
        int wrong = 0;
        auto after_pair = [&](int pairs) {
            bool paired = bench.run_until([&] {
                return lists.end_of_frames(4) >= pairs && lists.end_of_frames(5) >= pairs;
            }, 100000);
            bench.run_until([&] {
                for (int c = 0; c < 6; c++)
                    if (lists.owned_bit(list[c][size_t(2 * pairs - 1)]))
                        return false;
                return true;
            }, 20000);
            bench.run(500);
            for (int c = 0; c < 6; c++) {
                uint32_t head = bench.reg_read(c, dma_frame_head);
                bool ok = paired && head == list[c][size_t(2 * pairs)];
                for (size_t i = 0; i < list[c].size(); i++) {
                    bool returned = i < size_t(2 * pairs);
                    ok = ok && lists.owned_bit(list[c][i]) != returned;
                    ok = ok && lists.releases[list[c][i]] == (returned ? 1 : 0);
                }
                if (!ok && ++wrong <= 4) {
                    std::printf("after pair %d channel %d: DMA_FRAME_HEAD 0x%08x, expected 0x%08x; OWNED and "
                                "ownership writes:", pairs, c, head, list[c][size_t(2 * pairs)]);
                    for (uint32_t address : list[c])
                        std::printf(" %d/%d", lists.owned_bit(address), lists.releases[address]);
                    std::printf("\n");
                }
            }
        };

        for (int c : {4, 5, 0, 1, 2, 3})
            lists.start(c, list[c][0]);
        feed(0, row / 8);
        core_reset();
        for (int c = 0; c < 6; c++)
            CHECK_EQUAL(bench.reg_read(c, dma_frame_head), list[c][0]);
        feed(0, 2 * row / 8);
        after_pair(1);
        feed(1, row / 8 + 8);
        core_reset();
        feed(1, 2 * row / 8);
        after_pair(2);
        feed(2, 2 * row / 8);
        after_pair(3);
        CHECK_EQUAL(wrong, 0);

        feed(3, 2 * row / 8);
        bench.run_until([&] { return (lists.status(list[4].back()) & status_done) != 0; }, 100000);
        bench.run(3000);
        for (int c : {4, 5}) {
            std::vector<uint64_t> stored;
            for (uint32_t address : list[c]) {
                auto words = lists.data_of(lists.read_descriptor(address).write, row);
                stored.insert(stored.end(), words.begin(), words.end());
            }
            CHECK(stored == sent[c]);
        }
        for (int c = 0; c < 6; c++)
            for (uint32_t address : list[c])
                CHECK(!lists.owned_bit(address) && lists.releases[address] == 1);
        check_monitors(bench, lists);
    });
}

// a long descriptor that has issued bursts into the held stream FIFO, with short ones queued behind it
std::vector<uint32_t> stalled_list(Bench& bench, Lists& lists, int c, const std::vector<uint32_t>& lengths,
                                   uint32_t tag_base)
{
    std::vector<std::pair<uint32_t, uint32_t>> shape;
    for (uint32_t length : lengths)
        shape.push_back({length, owned});
    shape.back().second |= end_of_chain;
    auto list = lists.chain(c, shape, false, tag_base);
    lists.allow_chain(c, list);
    bench.sink_held[c] = true;
    lists.start(c, list[0]);
    return list;
}

void quick_restart_after_stop(uint32_t seed, const Plants& plants)
{
    run_test("quick_restart_after_stop", [&] {
        Bench bench(seed + 100, plants);
        Lists lists(bench, seed + 100, plants);
        const int c = 1;
        auto list = stalled_list(bench, lists, c, {8 * 320, 8 * 16, 8 * 16, 8 * 16}, 0x7800);
        bool stalled = bench.run_until([&] { return fetched(bench, c, list[3]) && burst_into(bench, lists, c, list[0]); },
                                       20000);
        bench.run(500);
        CHECK(stalled);

        // the write-back of the stopped descriptor waits at the memory, so the stop cannot drain before the
        // three writes have landed
        bool holding = true;
        bench.hold_token = [&](int port, uint32_t address) { return holding && port == c && address == list[0] + 0x10; };
        auto next = lists.chain(c, {{8 * 24, owned}, {8 * 40, owned | end_of_chain}}, false, 0x7880);
        lists.allow_chain(c, next);
        bool refused[3] = {true, true, true};
        uint64_t stop = bench.now();
        bench.reg_write(c, dma_control, 0, &refused[0]);
        bench.reg_write(c, dma_next, next[0], &refused[1]);
        bench.reg_write(c, dma_control, run, &refused[2]);
        CHECK(!refused[0] && !refused[1] && !refused[2]);
        bench.run(400);
        auto cut = write_backs_of(lists, list[0], stop);
        CHECK(cut.size() == 1 && cut[0].status == error_status(aborted));
        CHECK(!fetched(bench, c, next[0], stop));
        CHECK_EQUAL(bench.reg_read(c, dma_next), next[0]);

        holding = false;
        bench.sink_held[c] = false;
        bool finished = bench.run_until([&] { return (lists.status(next[1]) & status_done) != 0; }, 40000);
        CHECK(finished);
        bench.run(1000);
        uint32_t stopped_bytes = cut.empty() ? 0 : cut[0].actual;
        auto expected = lists.data_of(lists.read_descriptor(list[0]).read, stopped_bytes);
        auto rest = lists.stream_of(next);
        expected.insert(expected.end(), rest.begin(), rest.end());
        CHECK(bench.received[c] == expected);
        report_stream(bench.received[c], expected, "quick restart");
        for (size_t i = 1; i < list.size(); i++)
            CHECK(lists.status(list[i]) == 0 && lists.owned_bit(list[i]));
        lists.check_done(next[0], "quick restart");
        lists.check_done(next[1], "quick restart");
        bench.hold_token = nullptr;
        check_monitors(bench, lists);
    });
}

void dma_next_after_stop(uint32_t seed, const Plants& plants)
{
    run_test("dma_next_after_stop", [&] {
        Bench bench(seed + 110, plants);
        Lists lists(bench, seed + 110, plants);
        const int c = 2;
        auto list = stalled_list(bench, lists, c, {8 * 16, 8 * 320, 8 * 16, 8 * 24, 8 * 32}, 0x7900);
        bool stalled = bench.run_until([&] { return fetched(bench, c, list[4]) && burst_into(bench, lists, c, list[1]); },
                                       20000);
        bench.run(500);
        CHECK(stalled);
        uint64_t stop = bench.now();
        bench.reg_write(c, dma_control, 0);
        CHECK(drained(bench, c, 20000));
        bench.run(500);
        uint32_t resume = bench.reg_read(c, dma_next);
        CHECK_EQUAL(resume, list[2]);
        auto cut = write_backs_of(lists, list[1], stop);
        CHECK(cut.size() == 1 && cut[0].status == error_status(aborted));
        for (size_t i = 2; i < list.size(); i++)
            CHECK(lists.status(list[i]) == 0 && lists.owned_bit(list[i]));

        bench.sink_held[c] = false;
        bench.reg_write(c, dma_control, run);
        bool finished = bench.run_until([&] { return (lists.status(list.back()) & status_done) != 0; }, 40000);
        CHECK(finished);
        bench.run(1000);
        uint32_t stopped_bytes = cut.empty() ? 0 : cut[0].actual;
        auto expected = lists.stream_of({list[0]});
        auto partial = lists.data_of(lists.read_descriptor(list[1]).read, stopped_bytes);
        auto rest = lists.stream_of(part(list, 2, list.size()));
        expected.insert(expected.end(), partial.begin(), partial.end());
        expected.insert(expected.end(), rest.begin(), rest.end());
        CHECK(bench.received[c] == expected);
        report_stream(bench.received[c], expected, "resumed after a stop");
        check_monitors(bench, lists);
    });
}

// a fetch that fails halts like a stop: DMA_NEXT names the first dropped descriptor, or the one whose fetch
// failed when nothing was queued
void dma_next_after_fetch_error(uint32_t seed, const Plants& plants)
{
    run_test("dma_next_after_fetch_error", [&] {
        Bench bench(seed + 120, plants);
        Lists lists(bench, seed + 120, plants);
        for (int queued : {2, 0}) {
            const int c = 3;
            std::vector<uint32_t> lengths = {8 * 320};
            for (int i = 0; i < queued + 2; i++)
                lengths.push_back(8 * uint32_t(16 + 8 * i));
            auto list = stalled_list(bench, lists, c, lengths, 0x7A00 + 0x10 * uint32_t(queued));
            uint32_t failing = list[size_t(queued + 1)];
            bool injected = false;
            bench.read_error = [&](int port, uint32_t address, int) {
                if (port != c || address != failing || injected)
                    return -1;
                injected = true;
                return 0;
            };
            bool halted = bench.run_until([&] { return (bench.reg_read(c, dma_status) & status_halted) != 0; }, 40000);
            bench.read_error = nullptr;
            CHECK(injected && halted);
            uint32_t status = bench.reg_read(c, dma_status);
            CHECK_EQUAL((status >> 8) & 0xF, uint32_t(memory_error));
            uint32_t resume = bench.reg_read(c, dma_next);
            CHECK_EQUAL(resume, list[1]);
            if (resume != list[1])
                std::printf("fetch error with %d queued: DMA_NEXT 0x%08x, expected 0x%08x\n", queued, resume, list[1]);
            auto cut = write_backs_of(lists, list[0]);
            CHECK(cut.size() == 1 && cut[0].status == error_status(aborted));
            for (size_t i = 1; i < list.size(); i++)
                CHECK(lists.status(list[i]) == 0 && lists.owned_bit(list[i]));

            // the held words drain, and CLEAR_ERROR fetches again at DMA_NEXT
            uint32_t stopped_bytes = cut.empty() ? 0 : cut[0].actual;
            auto expected = lists.data_of(lists.read_descriptor(list[0]).read, stopped_bytes);
            bench.sink_held[c] = false;
            bench.run(2000);
            CHECK(bench.received[c] == expected);
            report_stream(bench.received[c], expected, "held words at the fetch error");
            bench.received[c].clear();
            bench.reg_write(c, dma_control, run | clear_error);
            bool finished = bench.run_until([&] { return (lists.status(list.back()) & status_done) != 0; }, 40000);
            CHECK(finished);
            bench.run(1000);
            auto rest = lists.stream_of(part(list, 1, list.size()));
            CHECK(bench.received[c] == rest);
            report_stream(bench.received[c], rest, "after CLEAR_ERROR");
            bench.reg_write(c, dma_control, 0);
            bench.received[c].clear();
        }
        check_monitors(bench, lists);
    });
}

// channel 2 fails a data read in the second row of F1 and is reset with the core while its halt drains
// (halting) or after it (halted); it goes back to the frame head with the others and keeps HALTED
void core_reset_on_halted_channel(uint32_t seed, const Plants& plants)
{
    for (bool halting : {true, false}) {
        run_test(halting ? "core_reset_on_halting_channel" : "core_reset_on_halted_channel", [&] {
            Bench bench(seed + (halting ? 130 : 131), plants);
            Lists lists(bench, seed + (halting ? 130 : 131), plants);
            const uint32_t row = 8 * 48;
            std::vector<uint32_t> list[channels];
            std::vector<uint64_t> sent[channels];
            for (int c = 0; c < 6; c++) {
                list[c] = lists.chain(c, {{row, owned | start_of_frame}, {row, owned | end_of_frame},
                                          {row, owned | start_of_frame}, {row, owned | end_of_frame},
                                          {row, owned | start_of_frame}, {row, owned | end_of_frame | end_of_chain}},
                                      false, 0x7B00 + 0x10 * uint32_t(c));
                lists.allow_chain(c, list[c]);
                for (size_t i = 0; i < list[c].size(); i++)
                    lists.set_frame(list[c][i], int(i / 2));
                if (c >= 4) {
                    sent[c] = lists.random_words(6 * row / 8);
                    bench.to_send[c].assign(sent[c].begin(), sent[c].begin() + long(2 * row / 8));
                }
            }
            const int c = 2;
            uint32_t failing = list[c][3];
            Descriptor d = lists.read_descriptor(failing);
            bool injected = false;
            bench.read_error = [&](int port, uint32_t address, int) {
                if (port != c || injected || address < d.read || address >= d.read + d.length)
                    return -1;
                injected = true;
                return 0;
            };
            bench.hold_token = [&](int port, uint32_t address) {
                return halting && port == c && address == failing + 0x10;
            };
            for (int k : {4, 5, 0, 1, 2, 3})
                lists.start(k, list[k][0]);
            bool paired = bench.run_until([&] {
                return lists.end_of_frames(4) >= 1 && lists.end_of_frames(5) >= 1 && injected &&
                       (halting || (bench.reg_read(c, dma_status) & status_halted));
            }, 100000);
            bench.read_error = nullptr;
            bench.run(1000);
            CHECK(paired);
            uint32_t halted_status = bench.reg_read(c, dma_status);
            CHECK_EQUAL(bool(halted_status & status_halted), !halting);

            for (int k = 0; k < 4; k++)
                bench.received[k].clear();
            bench.set_core_reset(true);
            bench.run(300);
            bench.set_core_reset(false);
            bench.hold_token = nullptr;
            bench.run_until([&] { return (bench.reg_read(c, dma_status) & status_halted) != 0; }, 20000);
            bench.run(500);

            // the halted channel is rewound to the frame head and keeps HALTED and its code
            uint32_t status = bench.reg_read(c, dma_status);
            CHECK(status & status_halted);
            CHECK_EQUAL((status >> 8) & 0xF, uint32_t(memory_error));
            CHECK_EQUAL(bench.reg_read(c, dma_frame_head), list[c][2]);
            uint32_t resume = bench.reg_read(c, dma_next);
            CHECK_EQUAL(resume, list[c][2]);
            CHECK_EQUAL(lists.status(failing), error_status(memory_error));
            for (int k = 0; k < 6; k++)
                if (k != c)
                    CHECK_EQUAL(bench.reg_read(k, dma_frame_head), list[k][2]);

            // after CLEAR_ERROR it streams F1 and F2 from their first word, as the others do
            for (int k : {4, 5})
                bench.to_send[k].assign(sent[k].begin() + long(2 * row / 8), sent[k].end());
            bench.received[c].clear();
            bench.reg_write(c, dma_control, run | clear_error);
            bool finished = bench.run_until([&] {
                for (int k = 0; k < 6; k++)
                    if (!(lists.status(list[k].back()) & status_done))
                        return false;
                return bench.to_send[4].empty() && bench.to_send[5].empty();
            }, 200000);
            CHECK(finished);
            bench.run(3000);
            for (int k = 0; k < 4; k++) {
                auto expected = lists.stream_of(part(list[k], 2, 6));
                CHECK(bench.received[k] == expected);
                report_stream(bench.received[k], expected, ("after the core reset, channel " + std::to_string(k)).c_str());
            }
            for (int k = 0; k < 6; k++)
                for (size_t i = 2; i < 6; i++)
                    lists.check_done(list[k][i], "after the core reset");
            check_monitors(bench, lists);
        });
    }
}

// the read error of a descriptor's last burst returns at every offset around the dispatch of the next one,
// so the dispatch meets a master that has halted on its own; channel 7 holds no frame starts, so the
// failing descriptor can be fetched again after CLEAR_ERROR
void dispatch_to_locally_halted_master(uint32_t seed, const Plants& plants)
{
    run_test("dispatch_to_locally_halted_master", [&] {
        Bench bench(seed + 140, plants);
        Lists lists(bench, seed + 140, plants);
        const int c = host_channel;
        bench.command_stall = 0;
        // a slow consumer keeps one burst in flight, so the last one returns after its own latency
        bench.sink_stall[c] = 0.75;
        int wrong = 0, met = 0;
        for (int latency = 4; latency <= 44; latency++) {
            bench.read_latency_min = bench.read_latency_max = latency;
            auto list = lists.chain(c, {{8 * 256, owned}, {8 * 24, owned}, {8 * 16, owned | end_of_chain}}, false,
                                    0x7C00 + uint32_t(latency));
            lists.allow_chain(c, list);
            Descriptor first = lists.read_descriptor(list[0]);
            bool injected = false;
            bench.read_error = [&](int port, uint32_t address, int length) {
                if (port != c || address + 8 * uint32_t(length) != first.read + first.length || injected)
                    return -1;
                injected = true;
                return 0;
            };
            uint64_t from = bench.now();
            bench.received[c].clear();
            lists.start(c, list[0]);
            bool halted = bench.run_until([&] { return (bench.reg_read(c, dma_status) & status_halted) != 0; }, 20000);
            bench.read_error = nullptr;
            bench.run(500);
            bool dispatched_after = false;
            for (const auto& event : bench.events)
                if (event.cycle >= from && event.source == c && event.code == dispatch_event &&
                    event.payload == (list[1] >> 3))
                    dispatched_after = event.cycle > bench.last_read_error;
            met += dispatched_after;

            bool ok = halted && lists.status(list[0]) == error_status(memory_error) && lists.status(list[1]) == 0 &&
                      lists.owned_bit(list[1]) && lists.status(list[2]) == 0 && bench.reg_read(c, dma_next) == list[0] &&
                      ((bench.reg_read(c, dma_status) >> 8) & 0xF) == uint32_t(memory_error);

            // the host owns the failing descriptor again, and CLEAR_ERROR runs the list from it
            bench.poke32(list[0] + 0x1C, owned);
            bench.received[c].clear();
            bench.reg_write(c, dma_control, run | clear_error);
            bool finished = bench.run_until([&] { return (lists.status(list[2]) & status_done) != 0; }, 20000);
            bench.run(300);
            // every slot is used again on later offsets, and no descriptor reports bytes of another
            ok = ok && finished && bench.received[c] == lists.stream_of(list);
            for (uint32_t address : list)
                ok = ok && lists.status(address) == status_done &&
                     lists.actual(address) == lists.read_descriptor(address).length;
            ok = ok && bench.reg_read(c, dma_byte_count) == lists.bytes_written_back[c];
            if (!ok && ++wrong <= 4)
                std::printf("read error %d cycles after the last burst: status 0x%x 0x%x 0x%x, DMA_NEXT 0x%08x, "
                            "%zu words after CLEAR_ERROR\n", latency, lists.status(list[0]), lists.status(list[1]),
                            lists.status(list[2]), bench.reg_read(c, dma_next), bench.received[c].size());
            bench.reg_write(c, dma_control, 0);
            bench.run(200);
        }
        std::printf("dispatch of the next descriptor after the read error in %d of 41 offsets\n", met);
        CHECK_EQUAL(wrong, 0);
        CHECK(met > 0);
        bench.read_latency_min = 6;
        bench.read_latency_max = 40;
        check_monitors(bench, lists);
    });
}

// a sys reset in mid-traffic lets late core output into channel 4, and the core reset that follows it
// keeps that output out of the next frame
void sys_reset_then_core_reset_flush(uint32_t seed, const Plants& plants)
{
    run_test("sys_reset_then_core_reset_flush", [&] {
        Bench bench(seed + 150, plants);
        Lists lists(bench, seed + 150, plants);
        const int c = 4;
        auto first = lists.chain(c, {{8 * 256, owned | start_of_frame | end_of_frame | end_of_chain}}, false, 0x7D00);
        lists.allow_chain(c, first);
        auto words = lists.random_words(256);
        bench.to_send[c].assign(words.begin(), words.begin() + 100);
        lists.start(c, first[0]);
        bench.run_until([&] { return bench.to_send[c].empty(); }, 20000);

        // a request that the interconnect holds through the reset is served once after it
        bench.begin_request(true, display_channel, dma_next, 0x07ABC000);
        bench.set_sys_reset(true);
        bench.set_core_reset(true);
        bench.run(64);
        bench.clear_memory_port();
        bench.set_sys_reset(false);
        bench.set_core_reset(false);
        uint64_t release = bench.now();
        bench.run_until([&] { return !bench.request_open(); }, 100);
        CHECK(!bench.request_open());
        CHECK(bench.last_answer_cycle - release <= 44);
        CHECK_EQUAL(bench.reg_read(display_channel, dma_next), 0x07ABC000u);
        CHECK_EQUAL(bench.reg_read(c, dma_control) & run, 0u);

        // the core sends on, and its words enter the stream FIFO
        auto late = lists.random_words(20);
        bench.to_send[c].assign(late.begin(), late.end());
        bool taken = bench.run_until([&] { return bench.to_send[c].empty(); }, 2000);
        CHECK(taken);
        CHECK_EQUAL(bench.fifo_level(c, true), 20);

        if (!plants.late_output) {
            bench.set_core_reset(true);
            bench.run(64);
            bench.set_core_reset(false);
        }
        auto next = lists.chain(c, {{8 * 64, owned | start_of_frame | end_of_frame | end_of_chain}}, false, 0x7D80);
        lists.allow_chain(c, next);
        auto fresh = lists.random_words(64);
        bench.to_send[c].assign(fresh.begin(), fresh.end());
        lists.start(c, next[0]);
        bool finished = bench.run_until([&] { return (lists.status(next[0]) & status_done) != 0; }, 20000);
        CHECK(finished);
        CHECK(lists.data_of(lists.read_descriptor(next[0]).write, 8 * 64) == fresh);
        bench.reg_write(c, dma_control, 0);
        bench.run(500);
        check_monitors(bench, lists);
    });
}

// all eight masters load their last burst in one cycle with a queued descriptor each, and a register access
// to channel 3 is staged as they go idle
void eight_channels_and_register_in_one_cycle(uint32_t seed, const Plants& plants)
{
    struct Outcome {
        uint64_t last_burst[channels] = {};
        uint64_t first_burst[channels] = {};
        uint64_t dispatch[channels] = {};
        uint64_t answer = 0;
        uint32_t next[channels] = {};
    };
    const int register_channel = 3;

    // offsets delay the release of each stream end; the access arrives one cycle before `access_at`
    auto attempt = [&](const int* offsets, uint64_t access_at, Outcome& outcome) {
        Bench bench(seed + 160, plants);
        Lists lists(bench, seed + 160, plants);
        bench.command_stall = 0;
        bench.read_latency_min = bench.read_latency_max = 10;
        bench.token_delay_min = bench.token_delay_max = 10;
        std::vector<uint32_t> list[channels];
        std::vector<uint64_t> words[channels];
        for (int c = 0; c < channels; c++) {
            bench.sink_stall[c] = 0;
            bench.source_gap[c] = 0;
            bench.sink_held[c] = true;
            // 65 words from a 256-byte block, then a descriptor whose buffer starts one word before a block
            uint32_t ids[3] = {lists.allocate_descriptor(), lists.allocate_descriptor(), lists.allocate_descriptor()};
            uint32_t lengths[3] = {8 * 65, 8 * 33, 8 * 8};
            for (int i = 0; i < 3; i++) {
                Descriptor d;
                d.length = lengths[i];
                uint32_t buffer = (lists.allocate_data(d.length + 512) + 0xFF) & ~0xFFu;
                buffer += i == 1 ? 256 - 8 : 0;
                (c == 4 || c == 5 ? d.write : d.read) = buffer;
                d.next = i < 2 ? ids[i + 1] : ids[0];
                d.control = owned | (i == 0 ? start_of_frame : 0u) | (i == 2 ? end_of_frame | end_of_chain : 0u);
                bench.put_descriptor(ids[i], d);
                lists.allow(c, buffer, d.length);
                list[c].push_back(ids[i]);
            }
            outcome.next[c] = ids[1];
            if (c == 4 || c == 5) {
                words[c] = lists.random_words(65 + 33 + 8);
                bench.to_send[c].assign(words[c].begin(), words[c].begin() + 64);
            }
            lists.start(c, list[c][0]);
        }
        auto level_full = [&] {
            for (int c = 0; c < channels; c++) {
                if (c == 4 || c == 5) {
                    if (!bench.to_send[c].empty() || bench.fifo_level(c, true) != 0)
                        return false;
                } else if (bench.fifo_level(c, false) != 64) {
                    return false;
                }
                if (!fetched(bench, c, list[c][2]))
                    return false;
            }
            return true;
        };
        bool ready = bench.run_until(level_full, 40000);
        bench.run(600 + (8 - bench.now() % 8));
        uint64_t release = bench.now();
        bool access_started = false;
        while (bench.now() < release + 200) {
            for (int c = 0; c < channels; c++) {
                if (bench.now() != release + uint64_t(offsets[c]))
                    continue;
                if (c == 4 || c == 5)
                    bench.to_send[c].assign(words[c].begin() + 64, words[c].end());
                else
                    bench.sink_held[c] = false;
            }
            if (access_at && !access_started && bench.now() + 1 == access_at) {
                bench.begin_request(false, register_channel, dma_status, 0);
                access_started = true;
            }
            uint64_t answers = bench.answers;
            bench.run(1);
            if (access_started && bench.answers > answers && !outcome.answer)
                outcome.answer = bench.last_answer_cycle;
        }
        for (int c = 0; c < channels; c++) {
            Descriptor d1 = lists.read_descriptor(list[c][0]);
            Descriptor d2 = lists.read_descriptor(list[c][1]);
            uint32_t last = (c == 4 || c == 5 ? d1.write : d1.read) + 8 * 64;
            uint32_t second = c == 4 || c == 5 ? d2.write : d2.read;
            for (const auto& command : bench.all_commands()) {
                if (command.port != c || command.address >= descriptor_region)
                    continue;
                if (command.address == last && !outcome.last_burst[c])
                    outcome.last_burst[c] = command.presented;
                if (command.address == second && !outcome.first_burst[c])
                    outcome.first_burst[c] = command.presented;
            }
            for (const auto& event : bench.events)
                if (event.source == c && event.code == dispatch_event && event.payload == (list[c][1] >> 3))
                    outcome.dispatch[c] = event.cycle;
        }
        bench.run(3000);
        check_monitors(bench, lists);
        return ready;
    };

    run_test("eight_channels_and_register_in_one_cycle", [&] {
        // the first run finds how far each master's last burst trails the release, and the second aligns them
        int offsets[channels] = {};
        Outcome probe;
        bool ready = attempt(offsets, 0, probe);
        uint64_t latest = 0;
        for (int c = 0; c < channels; c++)
            latest = std::max(latest, probe.last_burst[c]);
        for (int c = 0; c < channels; c++)
            offsets[c] = int(latest - probe.last_burst[c]);
        Outcome outcome;
        ready = attempt(offsets, latest, outcome) && ready;
        CHECK(ready);

        // the command is presented in the cycle after the load, so the masters went idle in cycle t0
        bool together = true;
        for (int c = 0; c < channels; c++)
            together = together && outcome.last_burst[c] == latest;
        CHECK(together);
        uint64_t t0 = latest;

        // one DISPATCH a cycle in rotation order from S0 = t0 + 2, channel 3 one visit later for the access
        std::printf("eight channels idle in cycle %llu; DISPATCH, first burst:", (unsigned long long)t0);
        for (int c = 0; c < channels; c++)
            std::printf(" %d: +%lld +%lld", c, (long long)(outcome.dispatch[c] - t0),
                        (long long)(outcome.first_burst[c] - t0));
        std::printf("; cfg_done +%lld\n", (long long)(outcome.answer - t0));
        std::set<uint64_t> cycles;
        for (int c = 0; c < channels; c++) {
            if (c == register_channel)
                continue;
            CHECK(outcome.dispatch[c] >= t0 + 7 && outcome.dispatch[c] <= t0 + 14);
            CHECK(outcome.first_burst[c] > t0 && outcome.first_burst[c] <= t0 + 17);
            cycles.insert(outcome.dispatch[c]);
        }
        CHECK_EQUAL(cycles.size(), size_t(channels - 1));
        uint64_t register_slot = 0;
        for (uint64_t cycle = t0 + 7; cycle <= t0 + 14; cycle++)
            if (!cycles.count(cycle))
                register_slot = cycle;
        CHECK_EQUAL(outcome.answer, register_slot);
        CHECK_EQUAL(outcome.dispatch[register_channel], register_slot + 8);
        CHECK(outcome.first_burst[register_channel] > t0 && outcome.first_burst[register_channel] <= t0 + 25);
        bool rotation = true;
        for (int c = 0; c < channels; c++)
            if (c != register_channel)
                rotation = rotation && (outcome.dispatch[c] + 8 - uint64_t(c)) % 8 == (register_slot + 8 - register_channel) % 8;
        CHECK(rotation);
    });
}

// the counterexamples of the Murphi pipeline model of the shared processor (chapter DMA engine, Model
// checking), each as the model's switch names it

// GENERATION: slot 0 runs d0, then d4 is dispatched into it and the core reset rises in the cycle in which
// master 0 loads it, so d4 ends before its first burst; after the rewind d3 is the next dispatch of slot 0
void unstarted_slot_after_core_reset(uint32_t seed, const Plants& plants)
{
    run_test("unstarted_slot_after_core_reset", [&] {
        Bench bench(seed + 170, plants);
        Lists lists(bench, seed + 170, plants);
        std::mt19937 random(seed + 170);
        std::vector<std::pair<uint32_t, uint32_t>> shape;
        for (int i = 0; i < 8; i++)
            shape.push_back({8 * uint32_t(8 + random() % 40), owned | (i == 0 ? start_of_frame : 0u)});
        shape.back().second |= end_of_frame | end_of_chain;
        auto list = lists.chain(0, shape, false, 0x7E00);
        lists.allow_chain(0, list);
        lists.start(0, list[0]);

        // the fifth dispatch of the channel goes into slot 0 again
        int dispatches = 0;
        bool loading = bench.run_until([&] {
            if (bench.dispatch_in(4, 0) && !bench.squashed() && ++dispatches == 5)
                return true;
            return false;
        }, 40000);
        bench.run(1);
        bench.set_core_reset(true);
        bench.run(64);
        bench.received[0].clear();
        bench.set_core_reset(false);
        uint64_t restart = bench.now();
        bool done_before = (lists.status(list[0]) & status_done) != 0;
        bool unstarted = !burst_into(bench, lists, 0, list[4]);
        CHECK(loading && done_before && unstarted);

        bool finished = bench.run_until([&] { return (lists.status(list.back()) & status_done) != 0; }, 40000);
        CHECK(finished);
        bench.run(1000);
        int wrong = 0;
        for (uint32_t address : list) {
            auto again = write_backs_of(lists, address, restart);
            uint32_t length = lists.read_descriptor(address).length;
            if ((again.size() != 1 || again[0].status != status_done || again[0].actual != length) && ++wrong <= 4)
                std::printf("0x%08x after the rewind: %zu write-backs, actual %u of %u bytes\n", address,
                            again.size(), again.empty() ? 0 : again[0].actual, length);
        }
        CHECK_EQUAL(wrong, 0);
        CHECK_EQUAL(uint64_t(bench.reg_read(0, dma_byte_count)), lists.bytes_written_back[0]);
        auto expected = lists.stream_of(list);
        bench.run_until([&] { return bench.received[0].size() >= expected.size(); }, 20000);
        CHECK(bench.received[0] == expected);
        report_stream(bench.received[0], expected, "after the unstarted slot");
        check_monitors(bench, lists);
    });
}

// WORD_COPY: the memory holds every descriptor command 16 cycles before its grant, so a write-back waits in
// the command register while the walk of channels 4 and 5 loads the next ownership write into the mailbox
void descriptor_words_with_grants_held(uint32_t seed, const Plants& plants)
{
    run_test("descriptor_words_with_grants_held", [&] {
        Bench bench(seed + 180, plants);
        Lists lists(bench, seed + 180, plants);
        bench.descriptor_wait = 16;
        const int frames = 8;
        const uint32_t length = 8 * 24;
        std::vector<uint32_t> list[channels];
        std::vector<uint64_t> sent[channels];
        for (int c : {4, 5}) {
            std::vector<std::pair<uint32_t, uint32_t>> shape(frames, {length, owned | start_of_frame | end_of_frame});
            shape.back().second |= end_of_chain;
            list[c] = lists.chain(c, shape, false, 0x7F00 + 0x40 * uint32_t(c));
            lists.allow_chain(c, list[c]);
            for (int f = 0; f < frames; f++)
                lists.set_frame(list[c][size_t(f)], f);
            sent[c] = lists.random_words(frames * length / 8);
            bench.to_send[c].assign(sent[c].begin(), sent[c].end());
            lists.start(c, list[c][0]);
        }
        bool finished = bench.run_until([&] {
            return (lists.status(list[4].back()) & status_done) && (lists.status(list[5].back()) & status_done);
        }, 100000);
        CHECK(finished);
        bench.run(3000);

        // a descriptor write presented within four cycles of the grant of another was in the mailbox while
        // the first waited
        int behind = 0;
        uint64_t granted[channels] = {};
        for (const auto& command : bench.all_commands()) {
            if (!command.write || command.address < descriptor_region)
                continue;
            if (granted[command.port] && command.presented <= granted[command.port] + 4)
                behind++;
            granted[command.port] = command.cycle;
        }
        std::printf("descriptor writes queued behind a held one: %d\n", behind);
        CHECK(behind > 0);
        for (int c : {4, 5}) {
            std::vector<uint64_t> stored;
            for (uint32_t address : list[c]) {
                auto words = lists.data_of(lists.read_descriptor(address).write, length);
                stored.insert(stored.end(), words.begin(), words.end());
                lists.check_done(address, "grants held");
            }
            CHECK(stored == sent[c]);
            for (int f = 0; f + 1 < frames; f++)
                CHECK(!lists.owned_bit(list[c][size_t(f)]));
        }
        check_monitors(bench, lists);
    });
}

// REGISTER_TURN: a register access commits in visit v of channel 0, a second one arrives a cycle before S0
// of visit v + 1, in which a dispatch is enabled, and the core reset rises in its S1, so the dispatch is
// squashed and visit v + 2 has the abort enabled
void register_access_after_squashed_action(uint32_t seed, const Plants& plants)
{
    run_test("register_access_after_squashed_action", [&] {
        Bench bench(seed + 190, plants);
        Lists lists(bench, seed + 190, plants);
        int reached = 0, slowest = 0, late = 0;
        for (int attempt = 0; attempt < 4; attempt++) {
            auto list = lists.chain(0, {{8 * 16, owned | start_of_frame}, {8 * 16, owned | end_of_frame | end_of_chain}},
                                    false, 0x8800 + 0x10 * uint32_t(attempt));
            lists.allow_chain(0, list);
            size_t events = bench.events.size();
            lists.start(0, list[0]);

            // S5 of the fetch return that queues the head, with master 0 idle
            uint64_t queued = 0;
            bench.run_until([&] {
                for (size_t i = events; i < bench.events.size(); i++)
                    if (bench.events[i].source == 0 && bench.events[i].code == descriptor_fetch &&
                        bench.events[i].payload == (list[0] >> 3))
                        queued = bench.events[i].cycle;
                return queued != 0;
            }, 20000);
            uint64_t visit = queued - 5 + 8;
            bool timed = queued && bench.now() < visit;
            bench.begin_request(true, 0, dma_next, list[1]);
            bench.run_until([&] { return !bench.request_open(); }, 100);
            bench.run_until([&] { return bench.now() == visit + 7; }, 100);
            uint64_t arrival = bench.now();
            uint64_t answers = bench.answers;
            bench.begin_request(false, 0, dma_status, 0);
            bool squashed = false;
            while (bench.answers == answers && bench.now() < arrival + 100) {
                if (bench.now() == visit + 9)
                    bench.set_core_reset(true);
                if (bench.now() == visit + 12)
                    squashed = bench.dispatch_in(4, 0) && bench.squashed();
                bench.run(1);
            }
            int latency = bench.answers > answers ? int(bench.last_answer_cycle - arrival) : 1000;
            reached += timed && squashed;
            slowest = std::max(slowest, latency);
            late += latency > 21;
            bench.run(64);
            bench.set_core_reset(false);
            bench.run_until([&] { return (lists.status(list[1]) & status_done) != 0; }, 20000);
            bench.reg_write(0, dma_control, 0);
            drained(bench, 0, 20000);
            bench.run(500);
        }
        std::printf("register access after a squashed dispatch: %d of 4 attempts reached it, slowest answer %d "
                    "cycles\n", reached, slowest);
        CHECK_EQUAL(reached, 4);
        CHECK_EQUAL(late, 0);
        check_monitors(bench, lists);
    });
}

}

void review_cases(uint32_t seed, const Plants& plants)
{
    register_request_withdrawn(seed, plants);
    dropped_slot_reused_after_core_reset(seed, plants);
    unstarted_descriptor_after_stop(seed, plants);
    fetch_error_before_first_burst(seed, plants);
    check_error_behind_first_burst_wait(seed, plants);
    core_reset_before_first_burst(seed, plants);
    register_access_takes_rewind_visit(seed, plants);
    core_reset_in_end_of_frame_rows(seed, plants);
    display_frames_against_line_zero_hold(seed, plants);
    minimum_length_descriptors_at_full_load(seed, plants);
    frame_pairs_after_rewind(seed, plants);
    quick_restart_after_stop(seed, plants);
    dma_next_after_stop(seed, plants);
    dma_next_after_fetch_error(seed, plants);
    core_reset_on_halted_channel(seed, plants);
    dispatch_to_locally_halted_master(seed, plants);
    sys_reset_then_core_reset_flush(seed, plants);
    eight_channels_and_register_in_one_cycle(seed, plants);
    unstarted_slot_after_core_reset(seed, plants);
    descriptor_words_with_grants_held(seed, plants);
    register_access_after_squashed_action(seed, plants);
}
