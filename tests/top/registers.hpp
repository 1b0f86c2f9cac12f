#pragma once

#include <cstdint>

namespace address {
constexpr uint32_t sys_id = 0x0000'0000;
constexpr uint32_t sys_version = 0x0000'0004;
constexpr uint32_t sys_scratch = 0x0000'0008;
constexpr uint32_t reset_pulse = 0x0000'0010;
constexpr uint32_t reset_hold = 0x0000'0014;
constexpr uint32_t reset_status = 0x0000'0018;
constexpr uint32_t core_run = 0x0000'0020;
constexpr uint32_t core_step = 0x0000'0024;
constexpr uint32_t core_state = 0x0000'0028;
constexpr uint32_t sdram_status = 0x0002'0000;
constexpr uint32_t sdram_refresh_count = 0x0002'0004;
constexpr uint32_t sdram_read_bursts = 0x0002'000C;
constexpr uint32_t sdram_write_bursts = 0x0002'0010;
constexpr uint32_t sdram_error_tokens = 0x0002'0014;
constexpr uint32_t display_control = 0x0003'0000;
constexpr uint32_t display_status = 0x0003'0004;
constexpr uint32_t underrun_count = 0x0003'0008;
constexpr uint32_t display_frame_tag = 0x0003'000C;
constexpr uint32_t color_scale = 0x0003'0010;
constexpr uint32_t underrun_color = 0x0003'0014;
constexpr uint32_t frame_requests = 0x0003'0018;
constexpr uint32_t trace_control = 0x0004'0000;
constexpr uint32_t trace_status = 0x0004'0004;
constexpr uint32_t trigger_code = 0x0004'0008;
constexpr uint32_t trigger_mask = 0x0004'000C;
constexpr uint32_t pretrigger_depth = 0x0004'0010;
constexpr uint32_t sample_interval = 0x0004'0014;
constexpr uint32_t trigger_hold = 0x0004'0018;
constexpr uint32_t lost_events = 0x0004'001C;
constexpr uint32_t entry_count = 0x0004'0020;
constexpr uint32_t trigger_index = 0x0004'0024;
constexpr uint32_t read_index = 0x0004'0028;
constexpr uint32_t read_data0 = 0x0004'002C;
constexpr uint32_t read_data1 = 0x0004'0030;
constexpr uint32_t read_data2 = 0x0004'0034;
constexpr uint32_t stall_minimum = 0x0004'0038;
constexpr uint32_t dma = 0x0001'0000;
constexpr uint32_t core = 0x0010'0000;
constexpr uint32_t unmapped = 0x0008'0000;

constexpr uint32_t dma_control = 0x00, dma_status = 0x04, dma_next = 0x08, dma_frame_head = 0x0C;
constexpr uint32_t dma_desc_count = 0x10, dma_byte_count = 0x14, dma_last_status = 0x18, dma_frame_tag = 0x1C;
constexpr uint32_t push_read = 0x20, push_write = 0x24, push_length = 0x28, push_control = 0x2C;
constexpr uint32_t push_status = 0x30, push_actual = 0x34;

constexpr uint32_t core_id = 0x000, core_control = 0x004, core_status = 0x008, width = 0x00C, height = 0x010;
constexpr uint32_t threshold = 0x014, fail_factor = 0x018, frame_count = 0x01C, frame_cycles = 0x020;
constexpr uint32_t cycle_counter = 0x024, stall_cycles = 0x028, range = 0x1000;

constexpr uint32_t channel(int number, uint32_t offset) { return dma + 0x100u * uint32_t(number) + offset; }
}

namespace control {
constexpr uint32_t owned = 1, start_of_frame = 2, end_of_frame = 4, end_of_chain = 16, to_memory = 32;
}
