# further runs of the patched testbench, one plusargs line each
