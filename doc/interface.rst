=====================================
Jonesboro-PSU Interface
=====================================

1 Overview
==========

The unit has four interfaces: sounding from the channel estimator, pair
requests from the scheduler, results to the scheduler, and APB for control
and status. Sounding, requests and results are on ``clk`` and use valid/ready,
where a transfer happens at a rising edge with both high. APB is on ``pclk``.
Every data port is registered next to its pin, so each output changes only at
a clock edge of its domain.

2 Ports
=======

The ports are listed below by interface. Delays are the budgets outside the
block, counted from the mean clock arrival at the registers.

==================  =====  ======  =====  ====================================================
Port                Dir    Width   Clock  Description
==================  =====  ======  =====  ====================================================
``clk``             in     1              Core clock, 900 MHz
``rst_n``           in     1              Core reset, active low
``pclk``            in     1              APB clock, 200 MHz
``presetn``         in     1              APB reset, active low
``snd_valid``       in     1       clk    Sounding beat valid
``snd_ready``       out    1       clk    Sounding beat accepted
``snd_data``        in     128     clk    Four ports of 16-bit I/Q, port p in bits 32p+31:32p
``snd_user``        in     4       clk    User of the beat
``snd_antenna``     in     6       clk    Antenna of the beat
``req_valid``       in     1       clk    Pair request valid
``req_ready``       out    1       clk    Pair request accepted
``req_data``        in     16      clk    Pair request (section 3.1)
``res_valid``       out    1       clk    Result valid
``res_ready``       in     1       clk    Result accepted
``res_data``        out    32      clk    Result (section 3.2)
``apb_addr``        in     12      pclk   Byte address
``apb_sel``         in     1       pclk   Select
``apb_enable``      in     1       pclk   Access phase
``apb_write``       in     1       pclk   Write
``apb_wdata``       in     32      pclk   Write data
``apb_rdata``       out    32      pclk   Read data
``apb_ready``       out    1       pclk   Access ends
``apb_slverr``      out    1       pclk   Access failed
``irq``             out    1       pclk   Batch done, when enabled
``scan_en``         in     1              Scan shift enable
``scan_mode``       in     1              Test mode, bypasses the reset synchronisers
``scan_in``         in     16             Chain inputs
``scan_out``        out    16             Chain outputs
==================  =====  ======  =====  ====================================================

The interfaces have the following budgets in the functional mode. Drivers are
``BUFx4_ASAP7_75t_L`` and loads 10 fF at every port.

============  =====  =======================  ============
Interface     Edge   Input and output delay   Clock
============  =====  =======================  ============
Sounding      West   500 ps                   ``clk``
Requests      East   555 ps                   ``clk``
Results       East   555 ps                   ``clk``
APB, ``irq``  South  2.5 ns                   ``pclk``
Scan          South  3.0 ns                   both, 10 ns
============  =====  =======================  ============

3 Transfer Formats
==================

3.1 Pair request
----------------

A request names the two users of a pair. The first user's precoder is the
row TPMI of the result.

=======  =================  =========================================
Bits     Field              Meaning
=======  =================  =========================================
3:0      ``user_u``         First user
7:4      ``user_v``         Second user
8        ``last``           Last request of the batch
15:9     reserved           Ignored
=======  =================  =========================================

``req_ready`` is high in at most every other cycle, so the port takes at most
one request in two cycles.

3.2 Result
----------

Results leave in request order, one for each request of the batch.

=======  =================  =========================================
Bits     Field              Meaning
=======  =================  =========================================
4:0      ``tpmi_u``         Precoder of the first user (0 to 27)
9:5      ``tpmi_v``         Precoder of the second user (0 to 27)
21:10    ``score``          Sum rate, 1/64 b/s/Hz
25:22    ``user_u``         First user
29:26    ``user_v``         Second user
30       ``error``          Users equal or not sounded; fields 9:0 and 21:10 zero
31       ``last``           Last result of the batch
=======  =================  =========================================

3.3 Sounding
------------

A beat writes ``snd_data`` to bank ``snd_antenna[1:0]`` at word
``{snd_user, snd_antenna[5:2]}``. Rows of one user must come in ascending
antenna order from antenna 0. The rule for a sounded user, and what a restart
does, are given in the specification (section 6.1). A beat for a user that
already holds 64 rows overwrites its word and leaves the user unsounded
unless it restarts at antenna 0.

4 Registers
===========

Registers are 32 bits wide at word addresses. An access to an APB-side
register has one wait state, so it lasts three ``pclk`` cycles with its setup
phase. Core-side registers are reached over the register crossing, and an
access to one takes six ``pclk`` cycles with its setup phase at the rated
clocks. Writes to core-side configuration take effect at the next batch
start.

==========  ==============  ======  =====  ==================================================
Offset      Name            Access  Side   Fields
==========  ==============  ======  =====  ==================================================
``0x000``   ``ID``          RO      APB    ``0x50535504`` (1.4, 2.1, 3.1, 4.1); ``0x50535503`` in 1.3; ``0x50535502`` in 1.2, 2.0, 3.0 and 4.0; ``0x50535501`` in 1.0 and 1.1
``0x004``   ``CONFIG``      RW      Core   Bit 0: pruning enable (reset 1)
``0x008``   ``NOISE``       RW      Core   Bits 15:0: noise level N, signed (reset 0)
``0x00C``   ``STATUS``      RO/W1C  Core   Bit 0: done (write 1 clears); bit 1: batch active,
                                           from the batch start until its last result has
                                           been accepted; bit 2: error (1.2, cleared with
                                           done); bits 31:16: users sounded now
``0x010``   ``IRQ_ENABLE``  RW      APB    Bit 0: ``irq`` enable (reset 0)
``0x014``   ``APB_STATUS``  RO      APB    Bit 0: core in reset
``0x018``   ``CYCLES``      RO      Core   Cycles from the start of the last complete batch
                                           (specification, section 6.2) to the acceptance
                                           of its last result
==========  ==============  ======  =====  ==================================================

An access to any other offset ends with ``apb_slverr`` and read data zero.
A write to a read-only register is ignored and ends without ``apb_slverr``.
Unused bits read as zero and ignore writes. ``done`` is set when the batch's
last result has been written to the queue, and cleared by a write of 1, by the
next batch start or by a core reset. A clear in the cycle in which ``done`` is
set leaves ``done`` set. ``irq`` is ``done`` and ``IRQ_ENABLE[0]``. It follows
a change of ``done`` within four ``pclk`` cycles, and a write of
``IRQ_ENABLE`` at the edge that ends the write.

Release 1.2 adds ``error`` and the new ``ID`` value, and changes nothing
else. ``error`` is set when a result whose error bit is set is written to the
queue. It is cleared as ``done`` is: by a write of 1 to bit 0, by the next
batch start and by a core reset. A result with its error bit that is written
in the cycle of a clear leaves ``error`` set, and so does a clear in the
cycle in which ``done`` is set. A clear earlier in a batch also clears the
error of the results written before it. After a batch with no error
result, ``error`` reads 0. It does not drive ``irq``. Releases 1.0
and 1.1 read bit 2 as zero, and releases 1.2, 1.3, 2.0, 3.0 and 4.0 clear
it with a clear in the cycle in which ``done`` is set (specification,
section 15.1).

5 Ordering and Shared Resources
===============================

The cases where requests can meet on one address or resource are listed
below with their outcome.

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
Two beats for one user and antenna      The later beat's data stands; the count follows the
                                        order rule of section 3.3
Sounding during a batch                 Refused (``snd_ready`` low) until the engine has
                                        made its last bank read and read the last slot's
                                        request (specification, section 6.1)
Request during a batch                  Refused (``req_ready`` low) until the last result
                                        has been accepted and the engine has made its last
                                        queue access of the batch (specification, section
                                        6.2)
Queue access by several requesters      Served by phase (specification, section 3.2); every
                                        requester waits at most three cycles
Engine and preparation on a cross       Never in one cycle: slot k is read only after it is
macro                                   written, and slot k+2 is written at least 256 cycles
                                        later
APB write during a batch                Taken into the register at once; used from the next
                                        batch start
Two APB accesses                        Serialised: the second waits in its access phase
                                        until the first has been acknowledged
======================================  =====================================================

6 Resets at the Ports
=====================

No port accepts a transfer while the logic behind it is in reset.
``snd_ready``, ``req_ready`` and ``res_valid`` are low while the core is in
reset and in the cycle after it ends. ``apb_ready`` is low while the APB side
is in reset. An access in the first cycle after a reset ends is served
normally. The outcomes of a reset of one domain alone are in the
specification (section 8.3).
