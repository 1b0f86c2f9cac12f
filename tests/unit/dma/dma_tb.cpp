#include "bench.hpp"

int main(int argc, char** argv)
{
    uint32_t seed = 1;
    Plants plants;
    int fifo_words = 0;
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        if (option == "--seed" && i + 1 < argc) {
            seed = uint32_t(std::stoul(argv[++i]));
        } else if (option == "--only" && i + 1 < argc) {
            test_filter() = argv[++i];
        } else if (option == "--fifo-words" && i + 1 < argc) {
            fifo_words = std::stoi(argv[++i]);
        } else if (option == "--plant" && i + 1 < argc) {
            std::string name = argv[++i];
            if (name == "stream") plants.stream = true;
            else if (name == "burst") plants.burst = true;
            else if (name == "token") plants.token = true;
            else if (name == "status") plants.status = true;
            else if (name == "waiting") plants.waiting = true;
            else if (name == "release") plants.release = true;
            else if (name == "gap") plants.gap = true;
            else if (name == "range") plants.range = true;
            else if (name == "hold") plants.hold = true;
            else if (name == "short") plants.short_descriptors = true;
            else if (name == "late") plants.late_output = true;
            else {
                std::printf("unknown plant %s\n", name.c_str());
                return 2;
            }
        } else if (option.rfind("+verilator", 0) != 0) {
            std::printf("unknown option %s\n", option.c_str());
            return 2;
        }
    }

    auto bench = std::make_unique<Bench>(seed, plants);
    auto lists = std::make_unique<Lists>(*bench, seed, plants);
    std::mt19937 random(seed);

    run_test("reset values", [&] {
        for (int c = 0; c < channels; c++) {
            uint32_t status = bench->reg_read(c, dma_status);
            CHECK_EQUAL(status & (status_busy | status_halted), 0u);
            CHECK_EQUAL(bench->reg_read(c, dma_desc_count), 0u);
            CHECK_EQUAL(bench->reg_read(c, dma_byte_count), 0u);
        }
        check_monitors(*bench, *lists);
    });

    // one frame of three descriptors on every memory-to-stream channel, ending the chain
    run_test("linear lists, memory to stream", [&] {
        std::vector<uint32_t> heads[channels];
        for (int c : {0, 1, 2, 3, 6}) {
            heads[c] = lists->chain(c, {{lists->random_length(40), owned | start_of_frame},
                                        {lists->random_length(700), owned},
                                        {lists->random_length(300), owned | end_of_frame | end_of_chain}},
                                    false, 0x100 * uint32_t(c + 1));
            lists->allow_chain(c, heads[c]);
            for (uint32_t address : heads[c])
                lists->set_frame(address, 0);
            bench->received[c].clear();
            lists->start(c, heads[c][0]);
        }
        for (int c : {0, 1, 2, 3, 6}) {
            CHECK(lists->wait_count(c, 3, 200000));
            auto expected = lists->stream_of(heads[c]);
            bench->run_until([&] { return bench->received[c].size() >= expected.size(); }, 20000);
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected, ("channel " + std::to_string(c)).c_str());
            for (uint32_t address : heads[c])
                lists->check_done(address, "memory to stream");
            uint32_t status = bench->reg_read(c, dma_status);
            bool waiting = plants.waiting ? !(status & status_waiting) : (status & status_waiting);
            CHECK(waiting);
            CHECK_EQUAL(status & (status_busy | status_halted), 0u);
            uint32_t bytes = 0;
            for (uint32_t address : heads[c])
                bytes += lists->read_descriptor(address).length;
            CHECK_EQUAL(bench->reg_read(c, dma_byte_count), bytes);
            CHECK_EQUAL(bench->reg_read(c, dma_last_status), status_done);
            CHECK_EQUAL(bench->reg_read(c, dma_frame_tag), 0x100u * uint32_t(c + 1) + 2);
        }
        bench->run(2000);
        CHECK(!lists->owned_bit(heads[6][0]));
        for (int c : {0, 1, 2, 3})
            CHECK(lists->owned_bit(heads[c][0]));
        check_monitors(*bench, *lists);
    });

    run_test("linear lists, stream to memory", [&] {
        std::vector<uint32_t> heads[channels];
        std::vector<uint64_t> sent[channels];
        for (int c : {4, 5}) {
            heads[c] = lists->chain(c, {{lists->random_length(64), owned | start_of_frame},
                                        {lists->random_length(600), owned},
                                        {lists->random_length(200), owned | end_of_frame | end_of_chain}},
                                    false, 0x100 * uint32_t(c + 1));
            lists->allow_chain(c, heads[c]);
            for (uint32_t address : heads[c])
                lists->set_frame(address, 0);
            uint32_t bytes = 0;
            for (uint32_t address : heads[c])
                bytes += lists->read_descriptor(address).length;
            sent[c] = lists->random_words(bytes / 8);
            bench->to_send[c].assign(sent[c].begin(), sent[c].end());
            lists->start(c, heads[c][0]);
        }
        for (int c : {4, 5}) {
            CHECK(lists->wait_count(c, 3, 200000));
            std::vector<uint64_t> stored;
            for (uint32_t address : heads[c]) {
                Descriptor d = lists->read_descriptor(address);
                auto part = lists->data_of(d.write, d.length);
                stored.insert(stored.end(), part.begin(), part.end());
                lists->check_done(address, "stream to memory");
            }
            CHECK(stored == sent[c]);
            report_stream(stored, sent[c], ("channel " + std::to_string(c) + " memory").c_str());
            CHECK(bench->to_send[c].empty());
        }
        CHECK_EQUAL(uint32_t(bench->top().display_frame_tag), 0x500u + 2);

        // the frame pair is done, so channels 0 to 5 return every descriptor of it
        bench->run(5000);
        for (auto& entry : lists->releases)
            (void)entry;
        int returned = 0;
        for (int c = 0; c < 6; c++)
            for (uint32_t address = descriptor_region; address < lists->next_descriptor; address += 32)
                returned += lists->releases.count(address);
        CHECK(returned >= 18);
        check_monitors(*bench, *lists);
    });

    run_test("channel 7 lists in both directions", [&] {
        auto head = lists->chain(host_channel, {{lists->random_length(100), owned | to_memory},
                                                {lists->random_length(100), owned},
                                                {lists->random_length(33), owned | to_memory | end_of_chain}},
                                 false, 0x700);
        lists->allow_chain(host_channel, head);
        Descriptor first = lists->read_descriptor(head[0]);
        Descriptor last = lists->read_descriptor(head[2]);
        auto words_in = lists->random_words((first.length + last.length) / 8);
        bench->to_send[host_channel].assign(words_in.begin(), words_in.end());
        bench->received[host_channel].clear();
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        lists->start(host_channel, head[0]);
        CHECK(lists->wait_count(host_channel, count + 3, 200000));
        auto stored = lists->data_of(first.write, first.length);
        auto tail = lists->data_of(last.write, last.length);
        stored.insert(stored.end(), tail.begin(), tail.end());
        CHECK(stored == words_in);
        auto expected = lists->stream_of({head[1]});
        bench->run_until([&] { return bench->received[host_channel].size() >= expected.size(); }, 20000);
        CHECK(bench->received[host_channel] == expected);
        report_stream(bench->received[host_channel], expected, "channel 7 read");
        for (uint32_t address : head)
            lists->check_done(address, "channel 7");
        bench->run(1000);
        for (uint32_t address : head)
            CHECK(!lists->owned_bit(address));
        check_monitors(*bench, *lists);
    });

    run_test("unowned descriptor and resume", [&] {
        for (int variant = 0; variant < 4; variant++) {
            int c = variant % 2 ? host_channel : 2;
            bool through_next = variant < 2;
            auto head = lists->chain(c, {{lists->random_length(50), owned | start_of_frame | end_of_frame},
                                         {lists->random_length(50), start_of_frame | end_of_frame},
                                         {lists->random_length(50), owned | start_of_frame | end_of_frame | end_of_chain}},
                                     false, 0x900);
            lists->allow_chain(c, head);
            bench->received[c].clear();
            uint32_t count = bench->reg_read(c, dma_desc_count);
            lists->start(c, head[0]);
            CHECK(lists->wait_count(c, count + 1, 100000));
            bench->run(3000);
            // WAITING holds steadily while the channel polls the unowned descriptor
            int waiting_reads = 0;
            for (int sample = 0; sample < 32; sample++) {
                uint32_t status = bench->reg_read(c, dma_status);
                waiting_reads += plants.waiting ? !(status & status_waiting) : (status & status_waiting) != 0;
                bench->run(std::uniform_int_distribution<int>(1, 40)(random));
            }
            CHECK_EQUAL(waiting_reads, 32);
            CHECK_EQUAL(bench->reg_read(c, dma_desc_count), count + 1);
            CHECK_EQUAL(lists->status(head[1]), 0u);

            // DMA_NEXT is refused while RUN is set
            uint32_t next_before = bench->reg_read(c, dma_next);
            bool refused = false;
            bench->reg_write(c, dma_next, head[2], &refused);
            CHECK(refused);
            CHECK_EQUAL(bench->reg_read(c, dma_next), next_before);

            // resume by pointing DMA_NEXT at it again, or by writing RUN again
            bench->poke32(head[1] + 0x1C, bench->peek32(head[1] + 0x1C) | owned);
            if (through_next) {
                bench->reg_write(c, dma_control, 0);
                bench->reg_write(c, dma_next, head[1]);
            }
            bench->reg_write(c, dma_control, run);
            CHECK(lists->wait_count(c, count + 3, 100000));
            auto expected = lists->stream_of(head);
            bench->run_until([&] { return bench->received[c].size() >= expected.size(); }, 20000);
            bench->run(3000);
            CHECK_EQUAL(bench->reg_read(c, dma_desc_count), count + 3);
            CHECK(bench->received[c] == expected);
            if (bench->received[c] != expected) {
                std::printf("channel %d resumed through %s, lengths", c, through_next ? "DMA_NEXT" : "RUN");
                for (uint32_t address : head)
                    std::printf(" %u", lists->read_descriptor(address).length / 8);
                std::printf("\n");
            }
            report_stream(bench->received[c], expected, "resumed channel");
        }
        check_monitors(*bench, *lists);
    });

    run_test("ring on channel 7", [&] {
        auto ring = lists->chain(host_channel, {{lists->random_length(80), owned},
                                                {lists->random_length(80), owned},
                                                {lists->random_length(80), owned}},
                                 true, 0xA00);
        lists->allow_chain(host_channel, ring);
        bench->received[host_channel].clear();
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        lists->start(host_channel, ring[0]);
        CHECK(lists->wait_count(host_channel, count + 3, 100000));
        bench->run(3000);
        CHECK_EQUAL(bench->reg_read(host_channel, dma_desc_count), count + 3);
        CHECK(bench->reg_read(host_channel, dma_status) & status_waiting);

        // the host rearms the ring from its first descriptor with new data, once every descriptor is back
        std::vector<uint32_t> run_order = ring;
        for (int pass = 0; pass < 2; pass++) {
            bool returned = bench->run_until([&] {
                for (uint32_t address : ring)
                    if (lists->owned_bit(address))
                        return false;
                return true;
            }, 20000);
            CHECK(returned);
            for (uint32_t address : ring) {
                Descriptor d = lists->read_descriptor(address);
                for (uint32_t offset = 0; offset < d.length; offset += 8)
                    bench->memory[(d.read + offset) / 8] = (uint64_t(random()) << 32) | random();
                run_order.push_back(address);
            }
            auto expected_part = lists->stream_of(ring);
            size_t before = bench->received[host_channel].size();
            for (uint32_t address : ring)
                bench->poke32(address + 0x1C, bench->peek32(address + 0x1C) | owned);
            bench->reg_write(host_channel, dma_control, 0);
            bench->reg_write(host_channel, dma_next, ring[0]);
            bench->reg_write(host_channel, dma_control, run);
            bool counted = lists->wait_count(host_channel, count + 6 + 3 * uint32_t(pass), 100000);
            CHECK(counted);
            if (!counted) {
                std::printf("ring pass %d: DMA_STATUS 0x%x, DMA_NEXT 0x%08x, %u descriptors\n", pass,
                            bench->reg_read(host_channel, dma_status), bench->reg_read(host_channel, dma_next),
                            bench->reg_read(host_channel, dma_desc_count) - count);
                for (uint32_t address : ring)
                    std::printf("  0x%08x: status 0x%x actual %u length %u control 0x%x\n", address,
                                lists->status(address), lists->actual(address), lists->read_descriptor(address).length,
                                lists->read_descriptor(address).control);
            }
            bench->run_until([&] { return bench->received[host_channel].size() >= before + expected_part.size(); },
                             20000);
            std::vector<uint64_t> got(bench->received[host_channel].begin() + long(before),
                                      bench->received[host_channel].end());
            CHECK(got == expected_part);
            report_stream(got, expected_part, "ring pass");
        }
        check_monitors(*bench, *lists);
    });

    run_test("self-loop on channel 7", [&] {
        uint32_t self = lists->allocate_descriptor();
        Descriptor d;
        d.length = lists->random_length(60);
        d.read = lists->allocate_data(d.length);
        d.next = self;
        d.control = owned;
        bench->put_descriptor(self, d);
        lists->allow(host_channel, d.read, d.length);
        bench->received[host_channel].clear();
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        lists->start(host_channel, self);
        std::vector<uint64_t> expected;
        for (int pass = 0; pass < 3; pass++) {
            auto words = lists->stream_of({self});
            expected.insert(expected.end(), words.begin(), words.end());
            CHECK(lists->wait_count(host_channel, count + 1 + uint32_t(pass), 50000));
            bool back = bench->run_until([&] { return !lists->owned_bit(self); }, 20000);
            CHECK(back);
            bench->run(2000);
            CHECK_EQUAL(bench->reg_read(host_channel, dma_desc_count), count + 1 + uint32_t(pass));
            CHECK(bench->reg_read(host_channel, dma_status) & status_waiting);
            if (pass == 2)
                break;
            for (uint32_t offset = 0; offset < d.length; offset += 8)
                bench->memory[(d.read + offset) / 8] = (uint64_t(random()) << 32) | random();
            bench->poke32(self + 0x1C, owned);
            bench->reg_write(host_channel, dma_control, run);
        }
        bench->run_until([&] { return bench->received[host_channel].size() >= expected.size(); }, 20000);
        CHECK(bench->received[host_channel] == expected);
        report_stream(bench->received[host_channel], expected, "self-loop");
        bench->reg_write(host_channel, dma_control, 0);
        bench->run(2000);
        check_monitors(*bench, *lists);
    });

    run_test("pushed descriptors on channel 7", [&] {
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        size_t commands_before = bench->all_commands().size();
        bench->reg_write(host_channel, dma_control, 0);

        uint32_t target = lists->allocate_data(4096);
        lists->allow(host_channel, target, 4096);
        auto words = lists->random_words(300);
        bench->to_send[host_channel].assign(words.begin(), words.end());
        bench->reg_write(host_channel, push_write_address, target);
        bench->reg_write(host_channel, push_length, 300 * 8);
        bench->reg_write(host_channel, push_control, owned | to_memory);
        CHECK(lists->wait_count(host_channel, count + 1, 100000));
        CHECK(lists->data_of(target, 300 * 8) == words);
        CHECK_EQUAL(bench->reg_read(host_channel, push_status), status_done);
        CHECK_EQUAL(bench->reg_read(host_channel, push_actual), 300u * 8);

        bench->received[host_channel].clear();
        bench->reg_write(host_channel, push_read_address, target + 8);
        bench->reg_write(host_channel, push_length, 200 * 8);
        bench->reg_write(host_channel, push_control, owned);
        CHECK(lists->wait_count(host_channel, count + 2, 100000));
        bench->run_until([&] { return bench->received[host_channel].size() >= 200; }, 20000);
        std::vector<uint64_t> expected(words.begin() + 1, words.begin() + 201);
        CHECK(bench->received[host_channel] == expected);
        CHECK_EQUAL(bench->reg_read(host_channel, push_status), status_done);
        CHECK_EQUAL(bench->reg_read(host_channel, push_actual), 200u * 8);

        int descriptor_writes = 0;
        const auto& commands = bench->all_commands();
        for (size_t i = commands_before; i < commands.size(); i++)
            descriptor_writes += commands[i].port == host_channel && commands[i].address >= descriptor_region;
        CHECK_EQUAL(descriptor_writes, 0);
        check_monitors(*bench, *lists);
    });

    run_test("descriptor errors", [&] {
        struct Case {
            const char* name;
            int code;
            std::function<void(Descriptor&)> spoil;
        };
        std::vector<Case> cases = {
            {"read address above memory", bad_address, [](Descriptor& d) { d.read |= 0x08000000; }},
            {"read address not a multiple of 8", bad_address, [](Descriptor& d) { d.read += 4; }},
            {"zero length", zero_length, [](Descriptor& d) { d.length = 0; }},
            {"next pointer not aligned", bad_next, [](Descriptor& d) { d.next += 8; d.control &= ~end_of_chain; }},
            {"next pointer above memory", bad_next, [](Descriptor& d) { d.next = 0x10000000; d.control &= ~end_of_chain; }},
        };
        for (const Case& item : cases) {
            for (int c : {1, host_channel}) {
                auto head = lists->chain(c, {{lists->random_length(20), owned | start_of_frame | end_of_frame},
                                             {lists->random_length(20), owned | start_of_frame | end_of_frame | end_of_chain}},
                                         false, 0xB00);
                Descriptor d = lists->read_descriptor(head[0]);
                lists->allow(c, d.read, d.length);
                item.spoil(d);
                d.control |= owned;
                bench->put_descriptor(head[0], d);
                uint32_t count = bench->reg_read(c, dma_desc_count);
                lists->start(c, head[0]);
                bench->run(4000);
                lists->check_error(head[0], item.code, item.name);
                uint32_t status = bench->reg_read(c, dma_status);
                CHECK(status & status_halted);
                CHECK_EQUAL((status >> 8) & 0xFF, uint32_t(item.code));
                CHECK_EQUAL(lists->status(head[1]), 0u);
                CHECK(bench->reg_read(c, dma_desc_count) <= count + 1);
                bench->reg_write(c, dma_control, clear_error);
                bench->run(200);
                CHECK(!(bench->reg_read(c, dma_status) & status_halted));
                bench->reg_write(c, dma_control, 0);
                bench->received[c].clear();
            }
        }
        check_monitors(*bench, *lists);
    });

    run_test("memory errors", [&] {
        // read word error on channel 1
        auto head = lists->chain(1, {{lists->random_length(200), owned | start_of_frame | end_of_frame},
                                     {lists->random_length(20), owned | start_of_frame | end_of_frame | end_of_chain}},
                                 false, 0xC00);
        lists->allow_chain(1, head);
        Descriptor d = lists->read_descriptor(head[0]);
        bool injected = false;
        bench->read_error = [&](int port, uint32_t address, int) {
            if (port != 1 || injected || address < d.read || address >= d.read + d.length)
                return -1;
            injected = true;
            return 0;
        };
        lists->start(1, head[0]);
        bench->run(20000);
        bench->read_error = nullptr;
        CHECK(injected);
        lists->check_error(head[0], memory_error, "read error");
        CHECK(bench->reg_read(1, dma_status) & status_halted);
        CHECK_EQUAL(lists->status(head[1]), 0u);
        bench->reg_write(1, dma_control, clear_error);
        bench->reg_write(1, dma_control, 0);

        // write token error on channel 7
        auto write_head = lists->chain(host_channel, {{lists->random_length(100), owned | to_memory},
                                                      {lists->random_length(20), owned | to_memory | end_of_chain}},
                                       false, 0xC80);
        lists->allow_chain(host_channel, write_head);
        Descriptor w = lists->read_descriptor(write_head[0]);
        auto words = lists->random_words((w.length + lists->read_descriptor(write_head[1]).length) / 8);
        bench->to_send[host_channel].assign(words.begin(), words.end());
        bool spoiled = false;
        bench->write_error = [&](int port, uint32_t address, int) {
            if (port != host_channel || spoiled || address < w.write || address >= w.write + w.length)
                return false;
            spoiled = true;
            return true;
        };
        lists->start(host_channel, write_head[0]);
        bench->run(20000);
        bench->write_error = nullptr;
        CHECK(spoiled);
        lists->check_error(write_head[0], memory_error, "write token error");
        CHECK(bench->reg_read(host_channel, dma_status) & status_halted);
        bench->reg_write(host_channel, dma_control, clear_error);
        bench->reg_write(host_channel, dma_control, 0);
        bench->to_send[host_channel].clear();
        bench->received[1].clear();
        check_monitors(*bench, *lists);
    });

    run_test("stalled consumer and burst credits", [&] {
        std::vector<uint32_t> heads[channels];
        for (int c : {0, 1, 2, 3, 6}) {
            heads[c] = lists->chain(c, {{8 * 2048, owned | start_of_frame},
                                        {8 * 2048, owned | end_of_frame | end_of_chain}},
                                    false, 0xD00);
            lists->allow_chain(c, heads[c]);
            bench->received[c].clear();
        }
        bench->sink_held[2] = true;
        for (int c : {0, 1, 2, 3, 6})
            lists->start(c, heads[c][0]);
        bool others = bench->run_until([&] {
            for (int c : {0, 1, 3, 6})
                if (bench->received[c].size() < 4096)
                    return false;
            return true;
        }, 100000);
        CHECK(others);
        std::printf("channel 2 held: %zu words taken, at most %d words in flight\n", bench->received[2].size(),
                    bench->most_in_flight[2]);
        CHECK(bench->received[2].empty());
        if (fifo_words > 0)
            CHECK(bench->most_in_flight[2] <= fifo_words);
        bench->sink_held[2] = false;
        bench->run_until([&] { return bench->received[2].size() >= 4096; }, 100000);
        for (int c : {0, 1, 2, 3, 6}) {
            auto expected = lists->stream_of(heads[c]);
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected, ("credit channel " + std::to_string(c)).c_str());
        }
        check_monitors(*bench, *lists);
    });

    // ring of two one-frame descriptors on each of channels 0 to 5, rearmed by the host as they come back
    run_test("ring of two frames and rewind to stale copies", [&] {
        bench = std::make_unique<Bench>(seed + 1, plants);
        lists = std::make_unique<Lists>(*bench, seed + 1, plants);
        const int frames = 5;
        const uint32_t frame_bytes = 8 * 600;
        std::vector<uint32_t> ring[channels];
        std::map<uint32_t, int> armed_frame;
        std::vector<uint64_t> expected[channels];
        for (int c = 0; c < 6; c++) {
            ring[c] = lists->chain(c, {{frame_bytes, owned | start_of_frame | end_of_frame},
                                       {frame_bytes, owned | start_of_frame | end_of_frame}},
                                   true, 0x1000 * uint32_t(c));
            for (int i = 0; i < 2; i++) {
                lists->set_frame(ring[c][size_t(i)], i);
                armed_frame[ring[c][size_t(i)]] = i;
                Descriptor d = lists->read_descriptor(ring[c][size_t(i)]);
                lists->allow(c, c < 4 ? d.read : d.write, frame_bytes);
            }
            if (c < 4)
                expected[c] = lists->stream_of(ring[c]);
            else
                for (int f = 0; f < frames; f++) {
                    auto words = lists->random_words(frame_bytes / 8);
                    expected[c].insert(expected[c].end(), words.begin(), words.end());
                }
            if (c >= 4)
                bench->to_send[c].assign(expected[c].begin(), expected[c].end());
        }
        for (int c : {4, 5, 0, 1, 2, 3})
            lists->start(c, ring[c][0]);

        // rearm a descriptor with the next frame it carries once it comes back
        int stale_runs = 0;
        uint64_t polls = 0;
        bool finished = bench->run_until([&] {
            for (int c = 0; c < 6; c++)
                for (int i = 0; i < 2; i++) {
                    uint32_t address = ring[c][size_t(i)];
                    if (lists->owned_bit(address) || armed_frame[address] + 2 >= frames)
                        continue;
                    int frame = armed_frame[address] + 2;
                    armed_frame[address] = frame;
                    lists->set_frame(address, frame);
                    Descriptor d = lists->read_descriptor(address);
                    if (c < 4) {
                        d.read = lists->allocate_data(frame_bytes);
                        lists->allow(c, d.read, frame_bytes);
                        for (uint32_t offset = 0; offset < frame_bytes; offset += 8)
                            bench->memory[(d.read + offset) / 8] = (uint64_t(random()) << 32) | random();
                    } else {
                        d.write = lists->allocate_data(frame_bytes);
                        lists->allow(c, d.write, frame_bytes);
                    }
                    d.tag = 0x1000 * uint32_t(c) + uint32_t(frame);
                    d.control |= owned;
                    bench->put_descriptor(address, d);
                    if (c < 4) {
                        auto words = lists->stream_of({address});
                        expected[c].insert(expected[c].end(), words.begin(), words.end());
                    }
                    // a channel waiting at this descriptor is told to look again
                    uint32_t status = bench->reg_read(c, dma_status);
                    if ((status & status_waiting) && bench->reg_read(c, dma_next) == address)
                        bench->reg_write(c, dma_control, run);
                }
            if (++polls % 256 != 0)
                return false;
            for (int c = 0; c < 6; c++)
                if (bench->reg_read(c, dma_desc_count) < uint32_t(frames))
                    return false;
            return true;
        }, 400000);
        CHECK(finished);
        for (int c = 0; c < 4; c++) {
            std::vector<uint64_t> want(expected[c].begin(), expected[c].begin() + long(frames * frame_bytes / 8));
            std::vector<uint64_t> got(bench->received[c].begin(),
                                      bench->received[c].begin() + long(std::min(bench->received[c].size(), want.size())));
            CHECK(got == want);
            report_stream(got, want, ("ring channel " + std::to_string(c)).c_str());
            stale_runs += got != want;
        }
        CHECK_EQUAL(stale_runs, 0);
        check_monitors(*bench, *lists);
    });

    run_test("core reset in mid-frame", [&] {
        bench = std::make_unique<Bench>(seed + 2, plants);
        lists = std::make_unique<Lists>(*bench, seed + 2, plants);
        const uint32_t band = 8 * 400;
        std::vector<uint32_t> head[channels];
        std::vector<uint64_t> sent[channels];
        for (int c = 0; c < 6; c++) {
            head[c] = lists->chain(c, {{band, owned | start_of_frame}, {band, owned}, {band, owned | end_of_frame},
                                       {band, owned | start_of_frame}, {band, owned},
                                       {band, owned | end_of_frame | end_of_chain}},
                                   false, 0x2000 * uint32_t(c));
            lists->allow_chain(c, head[c]);
            for (size_t i = 0; i < head[c].size(); i++)
                lists->set_frame(head[c][i], int(i / 3));
            if (c >= 4) {
                sent[c] = lists->random_words(6 * band / 8);
                bench->to_send[c].assign(sent[c].begin(), sent[c].end());
            }
        }
        auto display = lists->chain(display_channel, {{8 * 4000, owned}, {8 * 4000, owned | end_of_chain}}, false, 0x6000);
        lists->allow_chain(display_channel, display);
        for (int c : {4, 5, 0, 1, 2, 3, 6})
            lists->start(c, c == display_channel ? display[0] : head[c][0]);

        // reset once inside frame 0 and once inside frame 1
        for (int reset = 0; reset < 2; reset++) {
            uint32_t frame_words = 3 * band / 8;
            size_t target = reset == 0 ? frame_words / 2 : frame_words + frame_words / 3;
            bench->run_until([&] { return sent[4].size() - bench->to_send[4].size() >= target; }, 400000);
            int head_frame = std::max(0, lists->frame_pairs());
            size_t display_before = bench->received[display_channel].size();
            bench->set_core_reset(true);
            bench->run(300);
            size_t display_during = bench->received[display_channel].size();
            bench->set_core_reset(false);
            CHECK(display_during > display_before);

            // the core starts the frame pair at the head again
            for (int c = 0; c < 4; c++)
                bench->received[c].clear();
            for (int c : {4, 5})
                bench->to_send[c].assign(sent[c].begin() + long(size_t(head_frame) * frame_words), sent[c].end());
            std::printf("core reset %d at frame pair %d\n", reset, head_frame);
            std::vector<uint32_t> rest[channels];
            for (int c = 0; c < 4; c++) {
                rest[c].assign(head[c].begin() + 3 * head_frame, head[c].end());
                auto expected = lists->stream_of(rest[c]);
                bench->run_until([&] { return bench->received[c].size() >= std::min<size_t>(expected.size(), 600); },
                                 200000);
                size_t compare = std::min(bench->received[c].size(), expected.size());
                std::vector<uint64_t> got(bench->received[c].begin(), bench->received[c].begin() + long(compare));
                std::vector<uint64_t> want(expected.begin(), expected.begin() + long(compare));
                CHECK(compare > 0 && got == want);
                report_stream(got, want, ("after core reset, channel " + std::to_string(c)).c_str());
            }
        }
        bool finished = bench->run_until([&] {
            for (int c = 0; c < 6; c++)
                if (!(lists->status(head[c].back()) & status_done))
                    return false;
            return bench->to_send[4].empty() && bench->to_send[5].empty();
        }, 600000);
        CHECK(finished);
        bench->run(2000);
        for (int c : {4, 5}) {
            std::vector<uint64_t> stored;
            for (uint32_t address : head[c]) {
                Descriptor d = lists->read_descriptor(address);
                auto part = lists->data_of(d.write, d.length);
                stored.insert(stored.end(), part.begin(), part.end());
                lists->check_done(address, "after core resets");
            }
            CHECK(stored == sent[c]);
            report_stream(stored, sent[c], ("after core resets, channel " + std::to_string(c) + " memory").c_str());
        }
        auto display_expected = lists->stream_of(display);
        bench->run_until([&] { return bench->received[display_channel].size() >= display_expected.size(); }, 200000);
        CHECK(bench->received[display_channel] == display_expected);
        check_monitors(*bench, *lists);
    });

    run_test("back-to-back resets and first-cycle access", [&] {
        bench = std::make_unique<Bench>(seed + 3, plants);
        lists = std::make_unique<Lists>(*bench, seed + 3, plants);
        auto head = lists->chain(0, {{8 * 300, owned | start_of_frame | end_of_frame | end_of_chain}}, false, 0x7000);
        lists->allow_chain(0, head);
        lists->start(0, head[0]);
        bench->run(300);

        // sys reset, a second one from the first cycle after it, then a register read at once
        bench->set_sys_reset(true);
        bench->run(64);
        bench->clear_memory_port();
        bench->set_sys_reset(false);
        bench->run(1);
        bench->set_sys_reset(true);
        bench->run(64);
        bench->clear_memory_port();
        bench->set_sys_reset(false);
        bool error = true;
        CHECK_EQUAL(bench->reg_read(0, dma_desc_count, &error), 0u);
        CHECK(!error);
        CHECK_EQUAL(bench->reg_read(0, dma_control) & run, 0u);

        // core reset twice in a row, then the list runs from its start
        for (int c = 0; c < 4; c++)
            bench->received[c].clear();
        lists->start(0, head[0]);
        bench->run(100);
        bench->set_core_reset(true);
        bench->run(64);
        bench->set_core_reset(false);
        bench->run(1);
        bench->set_core_reset(true);
        bench->run(64);
        bench->set_core_reset(false);
        bench->received[0].clear();
        CHECK(lists->wait_count(0, 1, 100000));
        auto expected = lists->stream_of(head);
        bench->run_until([&] { return bench->received[0].size() >= expected.size(); }, 20000);
        CHECK(bench->received[0] == expected);
        report_stream(bench->received[0], expected, "after back-to-back core resets");
        check_monitors(*bench, *lists);
    });

    // a stopped channel keeps the words it read while the core took none, and the next list after a core
    // reset must start with its own first word
    run_test("core reset of stopped channels", [&] {
        bench = std::make_unique<Bench>(seed + 5, plants);
        lists = std::make_unique<Lists>(*bench, seed + 5, plants);
        const uint32_t length = 8 * 400;
        for (int c = 0; c < 4; c++) {
            auto head = lists->chain(c, {{length, owned | start_of_frame | end_of_frame | end_of_chain}}, false,
                                     0x7100 + 0x10 * uint32_t(c));
            lists->allow_chain(c, head);
            bench->sink_held[c] = true;
            lists->start(c, head[0]);
        }
        bench->run(3000);
        for (int c = 0; c < 4; c++)
            bench->reg_write(c, dma_control, 0);
        bench->run(2000);
        for (int c = 0; c < 4; c++)
            CHECK_EQUAL(bench->reg_read(c, dma_status) & status_busy, 0u);

        bench->set_core_reset(true);
        bench->run(100);
        bench->set_core_reset(false);
        bench->run(20);

        std::vector<uint32_t> fresh[channels];
        uint32_t counts[channels] = {};
        for (int c = 0; c < 4; c++) {
            fresh[c] = lists->chain(c, {{8 * 300, owned | start_of_frame | end_of_frame | end_of_chain}}, false,
                                    0x7200 + 0x10 * uint32_t(c));
            lists->allow_chain(c, fresh[c]);
            counts[c] = bench->reg_read(c, dma_desc_count);
            bench->sink_held[c] = false;
            bench->received[c].clear();
            lists->start(c, fresh[c][0]);
        }
        for (int c = 0; c < 4; c++) {
            CHECK(lists->wait_count(c, counts[c] + 1, 100000));
            auto expected = lists->stream_of(fresh[c]);
            bench->run_until([&] { return bench->received[c].size() >= expected.size(); }, 20000);
            bench->run(200);
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected, ("after the core reset, stopped channel " + std::to_string(c)).c_str());
        }
        check_monitors(*bench, *lists);
    });

    // read data of a stopped channel still returning after a short core reset must be dropped too, so the
    // memory answers late enough that every channel has reads in flight when the core reset falls
    run_test("core reset of stopped channels with reads in flight", [&] {
        bench = std::make_unique<Bench>(seed + 6, plants);
        lists = std::make_unique<Lists>(*bench, seed + 6, plants);
        bench->read_latency_min = 150;
        bench->read_latency_max = 200;
        const uint32_t length = 8 * 2000;
        for (int c = 0; c < 4; c++) {
            auto head = lists->chain(c, {{length, owned | start_of_frame | end_of_frame | end_of_chain}}, false,
                                     0x7300 + 0x10 * uint32_t(c));
            lists->allow_chain(c, head);
            lists->start(c, head[0]);
        }
        bench->run(1500);
        for (int c = 0; c < 4; c++)
            bench->reg_write(c, dma_control, 0);

        int in_flight = 0;
        for (int c = 0; c < 4; c++) {
            bench->sink_held[c] = true;
            in_flight += bench->in_flight[c] > 0;
        }
        CHECK_EQUAL(in_flight, 4);
        bench->set_core_reset(true);
        bench->run(2);
        bench->set_core_reset(false);
        bench->run(2000);
        for (int c = 0; c < 4; c++)
            CHECK_EQUAL(bench->reg_read(c, dma_status) & status_busy, 0u);

        bench->read_latency_min = 6;
        bench->read_latency_max = 40;
        std::vector<uint32_t> fresh[channels];
        uint32_t counts[channels] = {};
        for (int c = 0; c < 4; c++) {
            fresh[c] = lists->chain(c, {{8 * 300, owned | start_of_frame | end_of_frame | end_of_chain}}, false,
                                    0x7400 + 0x10 * uint32_t(c));
            lists->allow_chain(c, fresh[c]);
            counts[c] = bench->reg_read(c, dma_desc_count);
            bench->sink_held[c] = false;
            bench->received[c].clear();
            lists->start(c, fresh[c][0]);
        }
        for (int c = 0; c < 4; c++) {
            CHECK(lists->wait_count(c, counts[c] + 1, 100000));
            auto expected = lists->stream_of(fresh[c]);
            bench->run_until([&] { return bench->received[c].size() >= expected.size(); }, 20000);
            bench->run(200);
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected,
                          ("after a short core reset, stopped channel " + std::to_string(c)).c_str());
        }
        check_monitors(*bench, *lists);
    });

    // a descriptor that a stop ends before its first burst leaves the completion row of its slot as the
    // previous descriptor in that slot wrote it, and a later descriptor in the slot must not add to it
    run_test("slot reused after a stop before the first burst", [&] {
        bench = std::make_unique<Bench>(seed + 7, plants);
        lists = std::make_unique<Lists>(*bench, seed + 7, plants);
        const uint32_t length = 256;
        auto shape = [&](int count) {
            std::vector<std::pair<uint32_t, uint32_t>> result(size_t(count), {length, owned});
            result.back().second |= end_of_chain;
            return result;
        };

        // every slot completes once
        auto filled = lists->chain(host_channel, shape(4), false, 0x7500);
        lists->allow_chain(host_channel, filled);
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        lists->start(host_channel, filled[0]);
        CHECK(lists->wait_count(host_channel, count + 4, 20000));
        for (uint32_t address : filled)
            lists->check_done(address, "slots filled");

        // the stream is held until a dispatched descriptor waits for room, then the channel is stopped
        bench->sink_held[host_channel] = true;
        auto stopped = lists->chain(host_channel, shape(12), false, 0x7600);
        lists->allow_chain(host_channel, stopped);
        lists->start(host_channel, stopped[0]);
        bench->run(4000);
        bench->reg_write(host_channel, dma_control, 0);
        bench->run(2000);
        bench->sink_held[host_channel] = false;
        bench->run(2000);
        CHECK_EQUAL(bench->reg_read(host_channel, dma_status) & status_busy, 0u);
        int written = 0;
        for (uint32_t address : stopped)
            written += lists->status(address) != 0;
        std::printf("slot reuse: %d of %zu descriptors written back before the stop\n", written, stopped.size());
        CHECK(written > 0 && written < int(stopped.size()));

        // a fresh list runs through every slot
        auto fresh = lists->chain(host_channel, shape(8), false, 0x7700);
        lists->allow_chain(host_channel, fresh);
        bench->received[host_channel].clear();
        count = bench->reg_read(host_channel, dma_desc_count);
        uint32_t bytes = bench->reg_read(host_channel, dma_byte_count);
        lists->start(host_channel, fresh[0]);
        CHECK(lists->wait_count(host_channel, count + 8, 40000));
        bench->run(500);
        for (uint32_t address : fresh)
            lists->check_done(address, "slots reused after the stop");
        CHECK_EQUAL(bench->reg_read(host_channel, dma_byte_count) - bytes,
                    plants.status ? 8 * (length - 8) : 8 * length);
        auto expected = lists->stream_of(fresh);
        CHECK(bench->received[host_channel] == expected);
        report_stream(bench->received[host_channel], expected, "slots reused after the stop");
        check_monitors(*bench, *lists);
    });

    // each slot of channel 7 takes a write, then a read, then a write again
    run_test("channel 7 slots alternating direction", [&] {
        bench = std::make_unique<Bench>(seed + 8, plants);
        lists = std::make_unique<Lists>(*bench, seed + 8, plants);
        const uint32_t length = 256;
        std::vector<std::pair<uint32_t, uint32_t>> shape;
        for (int i = 0; i < 12; i++)
            shape.push_back({length, owned | ((i / 4) % 2 == 0 ? to_memory : 0u) | (i == 11 ? end_of_chain : 0u)});
        auto head = lists->chain(host_channel, shape, false, 0x7800);
        lists->allow_chain(host_channel, head);
        auto words_in = lists->random_words(8 * length / 8);
        bench->to_send[host_channel].assign(words_in.begin(), words_in.end());
        bench->received[host_channel].clear();
        uint32_t count = bench->reg_read(host_channel, dma_desc_count);
        uint32_t bytes = bench->reg_read(host_channel, dma_byte_count);
        lists->start(host_channel, head[0]);
        CHECK(lists->wait_count(host_channel, count + 12, 60000));
        bench->run(500);
        for (uint32_t address : head)
            lists->check_done(address, "channel 7 alternating");
        CHECK_EQUAL(bench->reg_read(host_channel, dma_byte_count) - bytes,
                    plants.status ? 12 * (length - 8) : 12 * length);
        check_monitors(*bench, *lists);
    });

    // the last ownership token of a frame pair's release walk returns in the cycle in which its channel
    // rewinds, on all six channels, and every channel must go back to the frame that is still owned
    run_test("core_reset_while_frame_pair_completes", [&] {
        bench = std::make_unique<Bench>(seed + 4, plants);
        lists = std::make_unique<Lists>(*bench, seed + 4, plants);
        const uint32_t frame_bytes = 8 * 64;
        const uint32_t frame_words = frame_bytes / 8;
        std::vector<uint32_t> frames[channels];
        std::vector<uint64_t> sent[channels];
        std::map<uint32_t, int> walk_end;
        for (int c = 0; c < 6; c++) {
            frames[c] = lists->chain(c, {{frame_bytes, owned | start_of_frame | end_of_frame},
                                         {frame_bytes, owned | start_of_frame | end_of_frame},
                                         {frame_bytes, owned | start_of_frame | end_of_frame | end_of_chain}},
                                     false, 0x8000 + 0x100 * uint32_t(c));
            lists->allow_chain(c, frames[c]);
            for (int f = 0; f < 3; f++)
                lists->set_frame(frames[c][size_t(f)], f);
            walk_end[frames[c][0] + 0x18] = c;
            if (c >= 4)
                sent[c] = lists->random_words(3 * frame_words);
        }

        // the ownership tokens of frame 0 wait until the core reset is over, and then each returns in
        // the cycle in which its channel's rewind executes
        bool reset_over = false;
        bench->hold_token = [&](int port, uint32_t address) {
            if (!walk_end.count(address))
                return false;
            if (!reset_over)
                return true;
            if (!bit(bench->core_abort(), port))
                return false;
            return !bit(bench->rewinding(), port);
        };

        // channels 0 to 3 finish all three frames before the output of frame 0 arrives
        for (int c = 0; c < 6; c++)
            lists->start(c, frames[c][0]);
        bool read_all = bench->run_until([&] {
            for (int c = 0; c < 4; c++)
                if (bench->received[c].size() < 3 * frame_words)
                    return false;
            return true;
        }, 200000);
        for (int c = 0; c < 4; c++)
            read_all = read_all && lists->wait_count(c, 3, 20000);
        for (int c : {4, 5})
            bench->to_send[c].assign(sent[c].begin(), sent[c].begin() + frame_words);
        bool walks_waiting = bench->run_until([&] {
            for (const auto& entry : walk_end)
                if (!lists->releases.count(entry.first - 0x18))
                    return false;
            return true;
        }, 200000);
        CHECK(read_all && walks_waiting);

        // core reset while the six tokens are held
        for (int c = 0; c < 4; c++)
            bench->received[c].clear();
        bench->set_core_reset(true);
        bench->run(64);
        bench->set_core_reset(false);
        reset_over = true;
        uint64_t rewind_cycle = bench->now();
        int coincidences = 0;
        uint8_t aborting = bench->core_abort();
        bool rewound = bench->run_until([&] {
            uint8_t now = bench->core_abort();
            for (int c = 0; c < 6; c++) {
                bool fell = bit(aborting, c) && !bit(now, c);
                auto end = walk_end.find(bench->token_address);
                if (fell && bench->token_port == c && end != walk_end.end() && end->second == c)
                    coincidences++;
            }
            aborting = now;
            return (now & 0x3F) == 0;
        }, 2000);
        std::printf("core reset ends at cycle %llu, %d of 6 channels rewind with their last ownership token\n",
                    (unsigned long long)rewind_cycle, coincidences);
        CHECK(rewound);
        CHECK_EQUAL(coincidences, 6);
        bench->hold_token = nullptr;

        // the first descriptor read after the rewind is the frame head, frame 1
        bench->run(400);
        for (int c = 0; c < 6; c++) {
            uint32_t first = 0;
            for (const auto& command : bench->all_commands())
                if (command.cycle >= rewind_cycle && command.port == c && !command.write &&
                    command.address >= descriptor_region) {
                    first = command.address;
                    break;
                }
            CHECK_EQUAL(first, frames[c][1]);
            CHECK_EQUAL(bench->reg_read(c, dma_frame_head), frames[c][1]);
        }

        // frames 1 and 2 then run on every channel and come back to the host
        for (int c : {4, 5})
            bench->to_send[c].assign(sent[c].begin() + frame_words, sent[c].end());
        bool finished = bench->run_until([&] {
            for (int c = 0; c < 6; c++)
                if (!(lists->status(frames[c][2]) & status_done))
                    return false;
            return bench->to_send[4].empty() && bench->to_send[5].empty();
        }, 200000);
        CHECK(finished);
        bench->run(3000);
        for (int c = 0; c < 4; c++) {
            auto expected = lists->stream_of({frames[c][1], frames[c][2]});
            CHECK(bench->received[c] == expected);
            report_stream(bench->received[c], expected, ("after the rewind, channel " + std::to_string(c)).c_str());
        }
        for (int c : {4, 5}) {
            std::vector<uint64_t> stored;
            for (uint32_t address : frames[c]) {
                Descriptor d = lists->read_descriptor(address);
                auto part = lists->data_of(d.write, d.length);
                stored.insert(stored.end(), part.begin(), part.end());
                lists->check_done(address, "after the rewind");
            }
            CHECK(stored == sent[c]);
        }
        for (int c = 0; c < 6; c++) {
            int still_owned = 0;
            for (uint32_t address : frames[c])
                still_owned += lists->owned_bit(address);
            CHECK_EQUAL(still_owned, 0);
            if (still_owned)
                std::printf("channel %d keeps %d descriptors owned: DMA_STATUS 0x%x, DMA_FRAME_HEAD 0x%08x, "
                            "DMA_DESC_COUNT %u\n", c, still_owned, bench->reg_read(c, dma_status),
                            bench->reg_read(c, dma_frame_head), bench->reg_read(c, dma_desc_count));
        }
        check_monitors(*bench, *lists);
    });

    // a core reset that rises while the dispatch of a slot is between its choice and its
    // execution, so the dispatch is squashed and the abort drops the slot; the frame head queued into
    // that slot after the rewind must be written back to its own address
    run_test("core_reset_while_retire_lookup_answers", [&] {
        bench = std::make_unique<Bench>(seed + 5, plants);
        lists = std::make_unique<Lists>(*bench, seed + 5, plants);
        auto frame = lists->chain(0, {{8 * 64, owned | start_of_frame},
                                      {8 * 64, start_of_frame},
                                      {8 * 64, owned | end_of_frame | end_of_chain}},
                                  false, 0x9000);
        lists->allow_chain(0, frame);
        for (uint32_t address : frame)
            lists->set_frame(address, 0);
        bench->poke32(frame[1] + 0x1C, start_of_frame);
        lists->start(0, frame[0]);

        // the first descriptor runs alone, and the second is queued once it is owned
        bool first_back = bench->run_until([&] { return (lists->status(frame[0]) & status_done) != 0; }, 20000);
        bench->run(50);
        bench->poke32(frame[1] + 0x1C, owned);
        bool answered = bench->run_until([&] { return bench->dispatch_in(1, 0); }, 2000);
        bench->run(1);
        bool in_flight = bench->dispatch_in(2, 0);
        bench->set_core_reset(true);
        bench->run(2);
        bool coincides = answered && in_flight && bench->dispatch_in(4, 0) && bench->squashed();
        std::printf("core reset %s the dispatch of channel 0 between S1 and S4\n", coincides ? "meets" : "misses");
        CHECK(first_back && coincides);
        bench->run(61);
        bench->received[0].clear();
        bench->set_core_reset(false);
        uint64_t rewind_cycle = bench->now();

        // after the rewind the head is queued in the dropped slot and must keep its own address
        bool finished = bench->run_until([&] { return (lists->status(frame[2]) & status_done) != 0; }, 40000);
        CHECK(finished);
        uint32_t first_write_back = 0;
        for (const auto& command : bench->all_commands())
            if (command.cycle >= rewind_cycle && command.port == 0 && command.write &&
                command.address >= descriptor_region && command.address % 32 == 0x10) {
                first_write_back = command.address - 0x10;
                break;
            }
        CHECK_EQUAL(first_write_back, frame[0]);
        auto expected = lists->stream_of(frame);
        bench->run_until([&] { return bench->received[0].size() >= expected.size(); }, 20000);
        CHECK(bench->received[0] == expected);
        report_stream(bench->received[0], expected, "after the retire lookup race");
        for (uint32_t address : frame)
            lists->check_done(address, "after the retire lookup race");
        check_monitors(*bench, *lists);
    });

    // two models alive in different contexts share their scope names, so the last one must go first
    lists.reset();
    bench.reset();
    review_cases(seed, plants);
    return tally::finish();
}
