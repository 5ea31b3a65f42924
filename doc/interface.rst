Pampero-PID interface
=====================

Pampero-PID takes four preshower strip streams and a stream of calorimeter clusters, and returns one 16-bit discriminant for every cluster. It runs on the core clock ``clk`` (120 MHz, three cycles per 25 ns crossing) and is configured over a bit-serial register ring on ``ring_clk`` (10 MHz, asynchronous to ``clk``). There is no backpressure on any port.

In this document a *cycle* is a ``clk`` cycle, counted at the pins: an input "in cycle t" is the value sampled at the rising edge that ends cycle t, and an output "in cycle t" is the value driven after the edge that starts it.

Ports of the top level
----------------------

==================  ====  =====  ====  ==================================================
Port                Dir   Width  Edge  Function
==================  ====  =====  ====  ==================================================
``clk``             in    1      W     core clock, 8.333 ns (40 ns in scan shift)
``rst_n``           in    1      W     core reset, active low
``ring_clk``        in    1      W     register ring clock, 100 ns (40 ns in scan shift)
``ring_rst_n``      in    1      W     register ring reset, active low
``ring_di``         in    1      W     ring serial data in
``ring_do``         out   1      W     ring serial data out
``sK_strip_data``   in    128    S     sector K strips, one beat (K = 0 to 3)
``sK_strip_valid``  in    1      S     beat valid
``sK_strip_first``  in    1      S     beat 0 of a crossing
``clu_data``        in    48     S     two cluster words, lane 0 in [23:0]
``clu_valid``       in    2      S     cluster valid, one bit a lane
``clu_first``       in    1      S     first cycle of a cluster frame
``clu_bx``          in    8      S     crossing tag of the frame
``clu_bcr``         in    1      S     crossing-counter reset
``res_data``        out   32     S     two results, lane 0 in [15:0]
``res_valid``       out   2      S     result valid, one bit a lane
``scan_en``         in    1      W     scan shift enable
``test_mode``       in    1      W     test mode (scan and reset bypass)
``scan_in``         in    36     W     scan chain inputs
``scan_out``        out   36     W     scan chain outputs
==================  ====  =====  ====  ==================================================

South edge order, west to east, is ``s0_strip``, ``s1_strip``, ``clu``, ``res``, ``s2_strip``, ``s3_strip``. Each bus runs LSB first, with its valid and first bits after the data. This is the pin order of the link receivers and the result serializer.

Scan chains: ``scan_in[7K+6:7K]`` and ``scan_out[7K+6:7K]`` are the seven chains of sector K, ``[34:28]`` the top's seven ``clk`` chains and ``[35]`` the ``ring_clk`` chain. In functional mode ``scan_en`` and ``test_mode`` are 0.

Strip streams
-------------

Each sector stream delivers the 48 strip sums of one crossing in three beats, one beat per cycle, continuously. Beat k of a crossing (k = 0, 1, 2) is the beat at crossing phase k. Strip n of the sector (n = 0 to 47) is carried in beat n / 16, byte n mod 16, with byte b in bits [8b+7:8b]. Strips 0 to 23 are plane X strips 0 to 23 of the sector, strips 24 to 47 are plane Y strips 0 to 23:

====  ====================  ====================
Beat  bytes 0 to 7          bytes 8 to 15
====  ====================  ====================
0     X0 to X7              X8 to X15
1     X16 to X23            Y0 to Y7
2     Y8 to Y15             Y16 to Y23
====  ====================  ====================

Sector K owns global strips 24K to 24K+23 of each plane, so its local strip i is global strip 24K+i.

A beat with ``sK_strip_valid`` = 0 is stored as 16 zero strips. The beat's position in the crossing is taken from the crossing phase, never from ``sK_strip_first``. The sector checks ``sK_strip_first`` against phase 0 on every valid beat while the crossing counter runs, and a mismatch sets the sector's sticky ``first_err`` bit. The data are stored by phase regardless.

Clusters and frames
-------------------

A cluster word is ``{energy[9:0], ypos[6:0], xpos[6:0]}``: ``xpos`` in [6:0], ``ypos`` in [13:7] and ``energy`` in [23:14]. Positions are global strip numbers 0 to 95 of each plane; a value of 96 to 127 means that the cluster has no preshower coverage in that plane.

Clusters arrive in frames of three cycles, two lanes a cycle, so a frame holds up to six clusters of one crossing. ``clu_first`` marks cycle 0 of a frame, and ``clu_bx`` is sampled in that cycle only. ``clu_valid[l]`` marks a cluster in lane l in any of the three cycles. Frames may start in any cycle, independent of the strip phase, and may follow each other back to back.

* A ``clu_first`` in cycle 1 or 2 of a frame aborts that frame and starts a new one. No cluster of the aborted frame produces a result, and each of its valid clusters received so far is counted in ``FRAME_ABORT``.
* ``clu_valid`` outside a frame (before the first ``clu_first``, or after cycle 2 of a frame with no new ``clu_first``) is ignored.

Crossing counter and ``clu_bcr``
--------------------------------

The top keeps the crossing phase (0 to 2), the crossing number (mod 256) and the write slot (mod 170) of the strip beats at the pins. After reset the counter is idle: nothing is written and every frame is out of range. ``clu_bcr`` = 1 marks the cycle in which beat 0 of crossing 0 is at the strip pins.

* If the counter is idle, or running but not at phase 0 of crossing 0 in that cycle, ``clu_bcr`` is a restart: phase 0, crossing 0, slot 0, and the written count restarts at 1.
* If the counter is running and already at phase 0 of crossing 0 (an aligned ``clu_bcr``), nothing changes.

The source may send a restart only after all clusters of the old numbering have been sent. Clusters with old tags that arrive after a restart are judged against the new numbering, and the written count keeps them out of range unless their crossing was written after the restart.

The written count is the number of phase-0 cycles since the last restart or BIST exit, the current one included, and saturates at 255. A BIST exit sets it to 0 in the cycle that ``STATUS.bist_busy`` falls, also when that cycle is at phase 0, and the next phase-0 cycle counts 1.

Lateness and range
------------------

For a frame whose cycle 0 is at the pins in a cycle of crossing number C, the lateness is L = (C - ``clu_bx``) mod 256. The frame is in range when the counter runs, 2 <= L <= 160, and L is less than the written count. Its clusters then read crossing ``clu_bx`` from the ring buffer. Out of range, no SRAM read is issued, every window of the frame is zero, each valid cluster still gives a result (with a zero window), and each valid cluster is counted in ``RANGE_MISS``.

Because L >= 2 and L <= 160 < 170, a read never meets the write of the same address.

Calibration
-----------

Each sector strip n has an 8-bit gain g (unsigned 1.7 fixed point) and an 8-bit threshold t. The calibrated strip is c = min(255, (s * g) >> 7), set to 0 when c < t. A write of a gain or threshold applies to every beat calibrated after the write is performed. Each strip of a beat is calibrated with the gain and threshold of one value of its register, the old one or the new one. The ring does not fix the cycle of the write against the strip stream, so that order is free, and a crossing in progress may use old and new values.

Windows
-------

W = 10 strips a plane. For a cluster with position p in a plane, the window holds global strips p - 5 to p + 4 of that plane (p - floor(W/2) to p - floor(W/2) + W - 1, signed). Window strips outside 0 to 95 are 0, and the whole plane's window is 0 when p >= 96. Each strip is its calibrated value from the cluster's crossing.

Peaks and bins
--------------

For one plane's window s[0..W-1], with s[-1] = s[W] = 0 and peak threshold T (``PEAK_THR``):

* Strip i starts a peak when s[i] >= T, s[i] > s[i-1], and the first strip after the run of strips equal to s[i] that starts at i is lower than s[i]. A plateau thus counts once, at its lowest index, and only if both of its sides are lower.
* ``npk`` is the number of peaks, saturated at 3.
* E1 is the highest peak energy and i1 its index, ties to the lower index. E2 and i2 are the same over the remaining peaks, or 0 when there are fewer than two peaks.
* Separation: sep = i2 - i1 in absolute value, or 0 with fewer than two peaks. ``sep_bin`` is 0 for sep <= 2, 1 for sep = 3, 2 for sep = 4 or 5, and 3 for sep >= 6.
* Asymmetry: with no peak ``asym_bin`` = 0. Otherwise, with a = 4 (E1 - E2) and b = E1 + E2, ``asym_bin`` is the number of the conditions a >= b, a >= 2b and a >= 3b that hold. A ratio exactly on a limit (E1 = 5, E2 = 3 gives 1/4) goes to the upper bin, and a single peak gives bin 3.

Lookup:

* The separation and asymmetry bins are taken from the plane with the larger E2, ties to X.
* ``ebin`` is 1 when the cluster energy is at or above ``EBIN_THR``.
* The table address is ``{npk_x[1:0], npk_y[1:0], sep_bin[1:0], asym_bin[1:0], ebin}``. Lane 0 reads table 0 and lane 1 table 1.

Results
-------

The result of the cluster in lane l at the pins in cycle t is at ``res_data[16l+15:16l]`` in cycle t + 14, with ``res_valid[l]`` = 1. ``res_valid[l]`` is 1 exactly when ``clu_valid[l]`` was 1 in cycle t within a frame that is not aborted, and ``CTRL.run`` was 1. When ``res_valid[l]`` is 0, ``res_data[16l+15:16l]`` is 0. The latency is 14 cycles for every cluster of a frame. With ``CTRL.run`` = 0 no result is given, but the valid clusters of out-of-range and aborted frames are still counted in ``RANGE_MISS`` and ``FRAME_ABORT``, and the tables belong to the ring.

Register ring
-------------

The ring runs through every chip of the system. ``ring_di`` is sampled and ``ring_do`` is driven on the rising edge of ``ring_clk``. The idle line is 0. A frame is 44 bits, each field MSB first:

======  ==========  ==================================================
Bits    Field       Meaning
======  ==========  ==================================================
1       start       always 1
8       hop         chips still to pass before the addressed one
1       wr          1 write, 0 read
16      addr        register address
16      data        write data; read data in the reply
2       status      00 from the master; set by the addressed chip
======  ==========  ==================================================

Each chip receives a whole frame and then sends it on. A chip that receives hop = 0 performs the access and sends the frame on with hop = 255, the read data (the write data for a write) and the status. Every other chip sends the frame on unchanged but for hop - 1. A frame leaves ``ring_do`` within 4 ring cycles of its last bit when forwarded, and within 40 ring cycles when answered, counted from the ``ring_clk`` edge that samples the last bit to the edge that drives the start bit on ``ring_do``. The master keeps one frame in the ring at a time: a start bit that arrives while the chip still holds a frame is ignored.

======  ==================================================================
Status  Meaning
======  ==================================================================
01      performed
10      refused: the core is in reset
11      refused: a table access with ``run`` = 1, a BIST start with ``run`` = 1 before or after the write (so ``CTRL`` = 3 is refused), or any write of ``CTRL`` or a table while BIST runs
======  ==================================================================

An address that maps to no register reads 0, ignores writes and returns 01. A refused access returns its data field unchanged.

An access is performed in one ``clk`` cycle between its frame's last bit and its reply's start bit. The first cluster or beat that sees a write, and the last cluster that a count read includes, are free within that time, and every later cluster or beat sees the write. A clear drops the increments of its own cycle.

Register map
------------

===============================  ====  ========  ==================================================
Address                          Kind  Reset     Contents
===============================  ====  ========  ==================================================
``0x0000`` CTRL                  RW    0         [0] ``run``; [1] ``bist_start``, write 1 to start a March run (reads 0)
``0x0001`` STATUS                RO    0         [0] ``bist_busy``; [1] ``bist_done``; [2] table 0 BIST fail; [3] table 1 BIST fail; [4] counter running
``0x0002`` PEAK_THR              RW    16        [7:0] peak threshold T
``0x0003`` EBIN_THR              RW    256       [9:0] energy bin threshold
``0x0004`` RANGE_MISS            RW1   0         [15:0] clusters out of range, saturating; any write clears it
``0x0005`` FRAME_ABORT           RW1   0         [15:0] clusters of aborted frames, saturating; any write clears it
``0x0006`` XING                  RO    0         [7:0] crossing number; [15:8] written count
``0x1000 + 0x80 K + n``          RW    0x0080    sector K strip n (n = 0 to 47): [7:0] gain, [15:8] threshold
``0x1000 + 0x80 K + 0x40``       RW    0         sector K status: [0] ``first_err``, write 1 to clear; [7:4] BIST fail of its SRAM0 to SRAM3
``0x2000 + 0x200 t + a``         RW    none      discriminant table t (0 or 1), word a (0 to 511)
===============================  ====  ========  ==================================================

Bits that the map does not list read 0 and ignore writes. A write of an RO register is performed (01) and changes nothing.

``bist_done`` is set when a March run ends and cleared when one starts. The BIST fail bits, at the top and in every sector, are cleared when a March run starts and set by any mismatch during it.

Memory BIST
-----------

A write of 1 to ``CTRL.bist_start`` with ``run`` = 0 and no BIST running starts a March C- run on all 18 macros at once: the 16 ring-buffer SRAMs and both tables. The run takes about 5,200 cycles (10 operations on each of 512 words, and the guard cycles). Strips may keep flowing, and their writes are dropped while the BIST runs. Each macro's collar holds every memory enable at 0 in the cycle before and the cycle after each change of its BIST enable, as the macro datasheet requires. When the run ends the tables and the ring buffer hold the last March background: the tables must be reloaded before ``run`` is set, and the written count restarts. A table read while BIST runs is performed and returns an undefined word.

Test mode
---------

With ``test_mode`` = 1 no memory enable reaches any SRAM, so the ring buffer is neither written nor read and the tables are not accessed. A macro's outputs then hold the last word it put out, and windows cut in that time are cut from those words. A March run with ``test_mode`` = 1 therefore ends with every BIST fail bit set (``STATUS[3:2]`` = 11 and every sector status [7:4] = 1111), because a constant output cannot match both backgrounds. Both reset synchronisers are bypassed in test mode, as described under Resets. The written count goes on counting in test mode, although no crossing is written. After ``test_mode`` returns to 0 the core must be reset, and the start sequence repeated, before clusters are sent.

Resets
------

``rst_n`` resets the core (``clk``) domain: the crossing counter goes idle, the written count goes to 0, every register takes its reset value (``run`` = 0), every pipeline and the BIST sequencer are cleared, and results stop. Assertion is asynchronous. Release is synchronised: inputs sampled at the first four rising edges of ``clk`` at which ``rst_n`` is high are ignored, and from the fifth on they are accepted. Every assertion of ``rst_n`` leaves both tables undefined, because a table access can be cut short, so the tables must be reloaded before ``run`` is set again. The ring-buffer contents are kept, but the written count keeps them unused.

``ring_rst_n`` resets the ring domain alone. A frame in the chip is lost, the ring side of the register bridge returns to idle, and the core side follows it back to idle within 3 ``clk`` cycles. An access that the core had already performed stays performed, and none is repeated. Core registers keep their values. Inputs sampled at the first two rising edges of ``ring_clk`` at which ``ring_rst_n`` is high are ignored.

While the core is in reset, the ring side refuses accesses (status 10). The ring side sees the core reset through a two-stage synchroniser on ``ring_clk``, so it refuses every access that it takes up, or still waits on, from the third rising edge of ``ring_clk`` after ``rst_n`` falls, and performs accesses again from the third rising edge of ``ring_clk`` after the core leaves reset (the fourth rising edge of ``clk`` at which ``rst_n`` is high). A refused access is never performed, also when the core reset ends later. No port accepts a transfer while the logic behind it is in reset: strip beats and clusters are ignored during ``rst_n`` and ring frames during ``ring_rst_n``.

Minimum lengths, long enough for the bridge's handshake to return to idle on both sides:

==============  ================================  ==================================================
Reset           Minimum low time                  What it must clear
==============  ================================  ==================================================
``rst_n``       500 ns (5 ``ring_clk`` cycles)    the ring side's request, which drops within 3 ring cycles of seeing the core reset
``ring_rst_n``  300 ns (3 ``ring_clk`` cycles)    the ring synchroniser and the core's acknowledge
==============  ================================  ==================================================

Both resets may be asserted together in any order. In ``test_mode`` both synchronisers are bypassed and the resets come straight from the pins.

Partition interface
-------------------

The top holds four copies of the hardened partition ``sector``, ``u_sector0`` (west) to ``u_sector3`` (east), each with ``sector_id`` tied to its number. Cycles below are pin cycles of the top: a strip beat at the top's pins in cycle P is at the sector's ``strip_*`` ports in the same cycle.

================  ====  =====  ==================================================
Port              Dir   Width  Function
================  ====  =====  ==================================================
``clk``           in    1      core clock
``rst_n``         in    1      core reset from the top's reset tree
``test_mode``     in    1      test mode
``scan_en``       in    1      scan shift enable
``scan_in``       in    7      scan chain inputs
``scan_out``      out   7      scan chain outputs
``sector_id``     in    2      sector number, tied
``strip_data``    in    128    strip beat
``strip_valid``   in    1      beat valid
``strip_first``   in    1      beat 0 of a crossing
``bc_phase``      in    2      phase of the beat at ``strip_*`` two cycles earlier
``bc_wr_en``      in    1      that beat belongs to a crossing that is written
``bc_wr_addr``    in    9      3 x slot + phase for that beat
``bc_rd_en``      in    1      read word of a frame in range
``bc_rd_first``   in    1      word 0 of a frame's read
``bc_rd_addr``    in    9      3 x slot + k for the word to read
``bc_cut_first``  in    1      cut of pair 0 of a frame
``bc_cut_lane``   in    2      lane cut enable (valid cluster in an in-range frame)
``bc_pos``        in    28     ``{ypos1, xpos1, ypos0, xpos0}``, 7 bits each
``win_data``      out   320    windows, lane l plane p strip i at bits [8((2l+p)W+i)+7 : 8((2l+p)W+i)]
``cfg_en``        in    1      register access
``cfg_we``        in    1      write
``cfg_sector``    in    2      addressed sector
``cfg_addr``      in    7      sector register address
``cfg_wdata``     in    16     write data
``cfg_rdata``     out   16     read data
``bist_en``       in    1      BIST mode request
``bist_we``       in    1      BIST write
``bist_re``       in    1      BIST read and compare
``bist_addr``     in    9      BIST address
``bist_data``     in    1      background bit, copied to all 32 bits
``bist_clear``    in    1      clear the sticky BIST fail bits
================  ====  =====  ==================================================

Timing of the partition ports, for the frame whose cycle 0 is at the top's pins in cycle T and for a strip beat at the pins in cycle P:

* ``bc_phase``, ``bc_wr_en`` and ``bc_wr_addr`` for the beat of cycle P are at the sector's ports in cycle P + 2. The sector writes word k of crossing c (beat 0 at the pins in cycle 3c) into port A of all four SRAMs at the edge that ends cycle 3c + 6 + k.
* ``bc_rd_*`` for word k are at the sector's ports in cycle T + 2 + k. The sector registers them at its edge and drives SRAM port B from that register, so word k is latched by the SRAM at the end of cycle T + 3 + k and captured from DOUT into a crossing buffer at the end of cycle T + 4 + k. A frame's reads go to the crossing buffer that the last frame with all three words read did not use, so a frame cut short leaves its buffer to the next frame.
* ``bc_cut_*`` and ``bc_pos`` for pair j (j = 0 to 2) are at the sector's ports in cycle T + 6 + j. The cut uses the buffer filled by the reads whose ``bc_rd_first`` came 4 cycles before ``bc_cut_first``. The window is registered at the sector's output and is at ``win_data`` in cycle T + 8 + j. A lane with ``bc_cut_lane`` = 0 gives zero windows.
* ``cfg_rdata`` holds the addressed register's value from cycle A + 2 of an access with ``cfg_en`` in cycle A until the next access to that sector. A write is performed at the end of cycle A + 1. ``cfg_en`` is 1 for one cycle, at most once every 4 cycles.
* A BIST operation at the sector's ports in cycle B is performed at the macros at the end of cycle B + 1, its read data are captured at the end of cycle B + 2 and compared at the end of cycle B + 3. ``bist_en`` changes only with at least 3 idle cycles before and after.

Revisions
---------

* The result latency is 14 cycles, one more than before, because ``clu_bx`` is now registered at the pins and the read address is formed in the next cycle. The read and cut broadcasts to the sectors and the windows come one cycle later against the top's pins. The write side, the lateness and range rules, the status counts, the register ring, BIST and the resets are unchanged at the ports.
