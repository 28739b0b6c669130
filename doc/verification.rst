Yapok-FHT verification
======================

The top-level testbench (``tb/``) drives the block through its ports only and
checks it against the reference model (``model/``). The model is written from
the *Yapok-FHT design plan* and the *Yapok-FHT interface*, and it writes the
stimulus and the expected results of each run into ``tests/cases/NAME/``. The
bench reads those files with ``$readmemh``, so it needs no DPI and writes no
files. The generator is ``tests/gen_cases.py`` and every file that it writes
says so in its first line.

Case files
----------

Time is counted in ``core_clk`` rising edges from the start of the run (edge
0 is the first rising edge). The bench holds ``core_rst_n`` low for the first 8
edges of ``core_clk``, so edge 8 is the first to sample ``core_rst_n`` high and
pair 0 is captured at edge 10. It holds ``reg_rst_n`` low for the first 4
edges of ``reg_clk``.

``samples.hex``
    One line per edge from edge 0: the 24-bit ``fe_sample`` value that the
    bench drives before that edge (6 hex digits).

``events.hex``
    One 128-bit record per line (32 hex digits), sorted by edge:
    bits 127:120 kind, bits 119:88 edge, bits 87:64 argument, bits 63:0 data.

======  ===========================  ==========================================
Kind    Meaning                      Argument and data
======  ===========================  ==========================================
0x01    context beat                 arg bit 0 = ``ctx_last``, data = beat.
                                     Beats are sent in file order, each at the
                                     first edge at or after its own edge at
                                     which ``ctx_ready`` is high.
0x02    register write               arg bits 15:0 address, data bits 31:0
                                     value. Started in ``reg_clk`` at the
                                     first ``reg_clk`` edge after the given
                                     ``core_clk`` edge, after the accesses
                                     before it in the file.
0x03    register read and compare    arg bits 15:0 address, data bits 63:32
                                     mask, bits 31:0 expected value.
0x04    ``pkt_ready`` level          arg bit 0 = level from this edge on.
0x05    core reset                   arg = *L*, cycles low from this edge *e*,
                                     so edge *e* + *L* is the first to sample
                                     ``core_rst_n`` high and pair 0 is
                                     captured at edge *e* + *L* + 2.
0x06    register port reset          arg = ``reg_clk`` cycles low.
0x10    expected hop strobe          arg = channel, data bits 31:0 = the edge
                                     that captured the hop pair. The strobe
                                     must be high exactly in the cycle after
                                     this record's edge, and at no other time
                                     that the file does not list.
0x11    expected gain step           arg = value that ``fe_gain_step`` takes
                                     after this edge.
0x20    expected packet word         data bits 31:0 = word, arg bit 0 = last
                                     word of its packet. Compared in order of
                                     arrival.
0xFF    end of run                   the run ends at this edge.
======  ===========================  ==========================================
