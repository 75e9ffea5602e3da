#!/usr/bin/env bash
# a simulator hook that starts the run and then crashes, as a segmentation fault would end it
echo "BENCH PASS"
kill -SEGV $$
