// Drives stimulus records into the sequencer and prints every clock with activity.

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vseq_tb.h"
#include "verilated.h"

int main(int argc, char **argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s STIMULUS TRACE\n", argv[0]);
        return 2;
    }
    FILE *stimulus = std::fopen(argv[1], "r");
    FILE *trace = std::fopen(argv[2], "w");
    if (!stimulus || !trace) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vseq_tb>(context.get());
    long clock = 0;
    char line[256];

    // One clock: inputs change while the clock is low, edge, then sample.
    auto step = [&](int rst_n, int valid, int user, int last, unsigned data) {
        top->clk = 0;
        top->rst_n = rst_n;
        top->s_axis_tvalid = valid;
        top->s_axis_tuser = user;
        top->s_axis_tlast = last;
        top->s_axis_tdata = data;
        top->eval();
        top->clk = 1;
        top->eval();
        if (top->line_start || top->pix_valid || top->err) {
            std::fprintf(trace, "%ld %d %d %d %06x %d %d %d\n", clock, top->line_start,
                         top->line_index, top->pix_valid, top->pix_data, top->pix_beat,
                         top->pix_line, top->err);
        }
        clock++;
    };

    while (std::fgets(line, sizeof line, stimulus)) {
        if (line[0] == '#' || line[0] == '\n') {
            continue;
        }
        int user, last;
        unsigned data;
        long count;
        if (std::sscanf(line, "B %d %d %x", &user, &last, &data) == 3) {
            step(1, 1, user, last, data);
        } else if (std::sscanf(line, "I %ld", &count) == 1) {
            for (long i = 0; i < count; i++) step(1, 0, 0, 0, 0);
        } else if (std::sscanf(line, "R %ld", &count) == 1) {
            for (long i = 0; i < count; i++) step(0, 0, 0, 0, 0);
        } else {
            std::fprintf(stderr, "unparsed stimulus line: %s", line);
            return 2;
        }
    }
    std::fprintf(trace, "end %ld\n", clock);
    std::fclose(trace);
    top->final();
    return 0;
}
