First full bench run
====================

The first run of all twelve bench runs on the complete RTL, through signoff's bench check, took 13 s. Nine runs passed. Three failed:

============ ================================================================================
run          failure
============ ================================================================================
throughput   188.02 core cycles per record with a backlog, against the specification's 144
workload     channels dropped 12, 9, 6 and 4 of 48 records for a full buffer, and 19 of 48 events lost beams
reset_ring   a ring access to hop 3 was never accepted after a ring reset
============ ================================================================================

From signoff::

    fail run/test=throughput: BENCH FAIL, after: error: 188.02 core cycles per record, over the specification's 144
    fail run/test=reset_ring: BENCH FAIL, after: error: ring access to hop 3 address 0212 never accepted

The throughput miss is in the top. The merge handled one pulse at a time and took about 47 core cycles for each, so a four-beam event took 188, more than the lane's 147.2. The workload failure follows from it, since the pulse buffers fill at the nominal rate.

The ring was not dead. The ring head leaves reset three ring_clk cycles after the pin, and its rule of discarding input until the frame strobe had been low once after its own reset threw away the frame that the host started in the first cycle after the reset. The node now takes input through its reset and sends only frames whose first bit reaches its output after the reset. With that fix reset_ring passes, and a unit test of five nodes with the reset pipeline, reset at every ring cycle across a frame, passes at four ring clock periods.
