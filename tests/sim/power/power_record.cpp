// Bench run on the RTL that records the design's ports for the power replay on the netlists
#include "Vscmp_tb.h"
#include "Vscmp_tb___024root.h"
#include "verilated.h"
#include "power_ports.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <unistd.h>
#include <vector>

// A window opens at an anchor plus an offset and stays open for its length. The anchor
// is the start of the run, the first stream beat offered, or the time at which the
// bench prints a FIGURE line of the given name.
struct Window {
    std::string name;
    std::string anchor;
    uint64_t offset_ps;
    uint64_t length_ps;
    bool anchored = false;
    uint64_t open_ps = 0;
    uint64_t close_ps = 0;
    bool opened = false;
    bool closed = false;
};

static VerilatedContext* context = nullptr;
static std::vector<Window> windows;
static std::vector<std::string> pending_figures;

struct Counters {
    uint64_t core_cycles = 0;
    uint64_t stream_beats = 0;
    uint64_t write_beats = 0;
    uint64_t read_beats = 0;
};
static Counters counters;

static void mark(const std::string& name, uint64_t time_ps) {
    std::printf("POWER mark %s %llu ps, core cycles %llu, stream beats %llu, write beats %llu, read beats %llu\n",
                name.c_str(), (unsigned long long)time_ps, (unsigned long long)counters.core_cycles,
                (unsigned long long)counters.stream_beats, (unsigned long long)counters.write_beats,
                (unsigned long long)counters.read_beats);
    std::fflush(stdout);
}

static void anchor(const std::string& event, uint64_t time_ps) {
    for (Window& window : windows) {
        if (!window.anchored && window.anchor == event) {
            window.anchored = true;
            window.open_ps = time_ps + window.offset_ps;
            window.close_ps = window.open_ps + window.length_ps;
        }
    }
}

// Standard output is replaced by a line-buffered stream that passes every line on and
// notes FIGURE lines, so that they can anchor windows at the time they are printed.
static FILE* real_output = nullptr;

static ssize_t output_write(void*, const char* buffer, size_t size) {
    std::fwrite(buffer, 1, size, real_output);
    std::fflush(real_output);
    static std::string line;
    for (size_t index = 0; index < size; ++index) {
        if (buffer[index] != '\n') {
            line += buffer[index];
            continue;
        }
        const std::string key = "FIGURE ";
        if (line.compare(0, key.size(), key) == 0) {
            std::string rest = line.substr(key.size());
            pending_figures.push_back(rest.substr(0, rest.find(' ')));
        }
        line.clear();
    }
    return (ssize_t)size;
}

static void watch_output() {
    real_output = fdopen(dup(fileno(stdout)), "w");
    cookie_io_functions_t functions = {nullptr, output_write, nullptr, nullptr};
    stdout = fopencookie(nullptr, "w", functions);
    setvbuf(stdout, nullptr, _IOLBF, 0);
}

static bool parse_window(const char* text, Window& window) {
    // NAME:ANCHOR:OFFSET_NS:LENGTH_NS
    char name[256];
    char anchor_name[256];
    double offset = 0;
    double length = 0;
    if (std::sscanf(text, "%255[^:]:%255[^:]:%lf:%lf", name, anchor_name, &offset, &length) != 4) return false;
    window.name = name;
    window.anchor = anchor_name;
    window.offset_ps = (uint64_t)(offset * 1000.0);
    window.length_ps = (uint64_t)(length * 1000.0);
    return window.length_ps > 0;
}

template <typename T>
static void save(std::string& blob, const T& value) {
    blob.append(reinterpret_cast<const char*>(&value), sizeof(value));
}

int main(int argc, char** argv) {
    std::vector<char*> model_args;
    model_args.push_back(argv[0]);
    std::string record_path;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if (argument == "--window" && index + 1 < argc) {
            Window window;
            if (!parse_window(argv[++index], window)) {
                std::fprintf(stderr, "POWER ERROR bad window %s\n", argv[index]);
                return 2;
            }
            windows.push_back(window);
        } else if (argument == "--record" && index + 1 < argc) {
            record_path = argv[++index];
        } else {
            model_args.push_back(argv[index]);
        }
    }
    FILE* record = std::fopen(record_path.c_str(), "wb");
    if (!record) {
        std::fprintf(stderr, "POWER ERROR cannot write %s\n", record_path.c_str());
        return 2;
    }

    watch_output();
    context = new VerilatedContext;
    context->commandArgs((int)model_args.size(), model_args.data());
    auto top = std::make_unique<Vscmp_tb>(context, "TOP");
    auto* root = top->rootp;

    anchor("start", 0);
    bool stream_seen = false;
    bool recording = true;
    uint8_t clock_before = root->scmp_tb__DOT__core_clk;
    uint8_t stream_before = 0;
    uint8_t write_before = 0;
    uint8_t read_before = 0;
    size_t active = 0;
    std::string blob;

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        // ports after each time slot, with the bench's own flag for judged outputs
        if (recording) {
            blob.clear();
            save(blob, now);
            save(blob, root->scmp_tb__DOT__outputs_armed);
#define POWER_SAVE(name, width, kind) save(blob, root->scmp_tb__DOT__##name);
            POWER_INPUTS(POWER_SAVE)
            POWER_OUTPUTS(POWER_SAVE)
#undef POWER_SAVE
            std::fwrite(blob.data(), 1, blob.size(), record);
        }

        // handshakes, sampled as they stood before each rising core edge
        const uint8_t clock = root->scmp_tb__DOT__core_clk;
        if (clock && !clock_before) {
            counters.core_cycles++;
            counters.stream_beats += stream_before;
            counters.write_beats += write_before;
            counters.read_beats += read_before;
        }
        clock_before = clock;
        stream_before = root->scmp_tb__DOT__cmp_valid & root->scmp_tb__DOT__cmp_ready;
        write_before = root->scmp_tb__DOT__axi_wvalid & root->scmp_tb__DOT__axi_wready;
        read_before = root->scmp_tb__DOT__axi_rvalid & root->scmp_tb__DOT__axi_rready;
        if (!stream_seen && root->scmp_tb__DOT__cmp_valid) {
            stream_seen = true;
            mark("stream", now);
            anchor("stream", now);
        }
        for (const std::string& figure : pending_figures) {
            mark(figure, now);
            anchor(figure, now);
        }
        pending_figures.clear();

        // windows one at a time, in the order given
        if (active < windows.size()) {
            Window& window = windows[active];
            if (!window.opened && window.anchored && now >= window.open_ps) {
                window.opened = true;
                window.open_ps = now;
                window.close_ps = now + window.length_ps;
                mark("open_" + window.name, now);
            }
        }
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (active < windows.size() && windows[active].opened && next >= windows[active].close_ps) {
            Window& window = windows[active];
            window.closed = true;
            mark("close_" + window.name, window.close_ps);
            std::printf("POWER window %s from %llu to %llu ps\n", window.name.c_str(),
                        (unsigned long long)window.open_ps, (unsigned long long)window.close_ps);
            active++;
            if (active == windows.size()) {
                recording = false;
                std::printf("POWER record ends at %llu ps\n", (unsigned long long)now);
            }
        }
        context->time(next);
    }
    top->final();
    std::fclose(record);
    for (const Window& window : windows) {
        if (!window.closed) std::printf("POWER window %s incomplete\n", window.name.c_str());
    }
    mark("end", context->time());
    return 0;
}
