Nipissing-IPE
=============

``ipe`` is the index probe engine of a key-value SSD controller, built on
ASAP7 at 900 MHz as one flat block with twelve SRAM macros. Its documents are
these chapters.

========================= =====================================================
Chapter                   Contents
========================= =====================================================
Specification             Lookup, memories, pipeline, throughput, clocks,
                          resets, floorplan, timing budget, targets, and the
                          design and results of releases 1.1 to 1.3
Interface                 Ports, ring registers and DRAM layout, as seen from
                          outside the block
Microarchitecture         Units, the search step and the signals between units
Refill protocol           The residency, refill and apply protocol and its
                          Murphi models
Technology set-up         Cell lists, RC table and stage margins generated from
                          the kit
Integration notes         Clocks, resets, budgets, power and hand-off views for
                          the chip, the make targets and the known weaknesses
Design review             The faults found in review, their fixes and the tests
                          that cover them
========================= =====================================================
