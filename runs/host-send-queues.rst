========================================
Host send queues under link-to-host load
========================================

Release 1.2 gives each host port per-output queues, the crossbar's busy vector and a
choice at each packet boundary (plan, section Host send queues). The host mix with
link-to-host load (240 link packets a link, 52% of each host output from the links and
23% from the hosts) must then meet 9.0 core cycles a packet at the hosts and 8.0 link
cycles at the links, which the top's limits hold as goals. It does not. The send side no
longer empties its head, and the workload's host rate rose from 9.00 to 8.00 core cycles
a packet, but under link load the host ports need 10.10 and the links 9.08, against 9.80
and 8.71 at release 1.1.

All figures below are from the simulator on commit 40b8d81 (RTL of 8c59b82), run
``host_mix +mix_link_packets=240`` as ``make bench-host-mix-links`` runs it, and its two
probes. The variants are copies of that RTL with the change named in the table, made
outside the repository.

Where the cycles go
===================

Each host input moves its words in 7.98 to 8.04 cycles a packet, and its head is never
empty, so the staging reads of the plan (design review R13) work. The rest is waiting at
the crossbar input: 1.37 to 1.54 cycles a packet at a header for a busy host output, 0.25
to 0.52 at a busy link output, 0.08 to 0.12 lost in arbitration (load probe, ``PROBE``
lines). A host-bound header that waits holds the host's link-bound packets behind it in
the same crossbar input, and the links then starve: they send a packet every 9.08 link
cycles.

The output probe shows why a clear bit does not keep a header from waiting. Link packets
arrive at the crossbar at link pace, so each holds a host output 9.0 to 9.2 cycles for its
eight words. The host outputs are locked by link packets 750 to 764 of the window's 1,424
cycles and by host packets 210 to 238. At host 0 their bits are clear in runs of mostly 6
cycles (33 to 37 runs of 6 cycles an output, against 4 to 9 of any other length). A
header requests its output four cycles after the choice that read the bit, so only a
packet started in the first cycles of a run gets there before the next link header:

.. list-table:: Host 0's host-bound packets started on a clear bit (output probe, ``GAP`` lines)
   :header-rows: 1
   :widths: 40 20 40

   * - cycles the bit had been clear
     - packets
     - waited at the crossbar, cycles in all
   * - 1
     - 7
     - 1 of them, 11 cycles
   * - 3 to 7
     - 20
     - all 20, 172 cycles

Release 1.1 sent in closing order, so its host-bound headers came at times unrelated to
the runs. The choice on the busy vector sends them when a bit clears, and in this load a
bit clears mostly in the short gap before the next link packet, so nearly every one of
them then waits a link packet.

Attempts
========

.. list-table:: The host mix with link-to-host load, core and link cycles a packet
   :header-rows: 1
   :widths: 50 12 12 26

   * - variant
     - host
     - link
     - workload host
   * - as built: ``HOLD_BOUND`` 32, an input's own packet not counted busy
     - 10.10
     - 9.08
     - 8.00
   * - a lock with at most three words to go counts as clear
     - 9.68
     - 8.75
     - 8.00
   * - a bit counts as clear only in its first two cycles or after ten
     - 10.88
     - 9.69
     - 8.00
   * - ``HOLD_BOUND`` 64
     - 10.39
     - 9.07
     - 8.00
   * - ``HOLD_BOUND`` 0, closing order as at release 1.1
     - 9.59
     - 8.57
     - 8.00
   * - an input's own packet counted busy, as the plan's first text had it
     - 12.42
     - 11.08
     - 12.00
   * - the crossbar grants host inputs first (outside the plan), closing order
     - 8.37
     - 8.00
     - 8.00
   * - the crossbar grants host inputs first (outside the plan), as built
     - 9.25
     - 8.07
     - 8.00

The first three rows are the attempts at the goal, each from the cause above. Counting a
lock that ends within the header's four cycles as clear sends the header to arrive as
the link packet leaves, and took the figures to 9.68 and 8.75. Trusting only a bit that
has just cleared, or one clear for long, left too few starts for host-bound packets. A
bound of 64 lets the busy vector hold a packet longer and made it worse. With no bound at
all to wait, the queues send in closing order and give 9.59 and 8.57, better than the
vector but still short. Counting an input's own packet as busy stopped a host that
streams to one output after every packet (12.00 in the workload), which is why the built
vector leaves it out (interface specification, section Crossbar).

The last two rows change the crossbar's arbitration, which the plan keeps: a host input
wins over a link input at the same output. Host packets then go ahead of link packets,
whose words collect in the link's receive queue and follow at one a cycle, and closing
order meets both goals (8.37 and 8.00). The goal therefore needs the crossbar's
arbitration, or link packets forwarded whole, and not the send side alone. Both are
changes of the plan and go to a design review first.

Link packets started with part of their words
=============================================

The run record's other remedy, link packets forwarded whole, was measured on copies of
commit df4c697 (run ``link-start-words``) in which a link's receive queue starts a packet
towards the crossbar only once it holds a number of its words, or all of them. The host
output is then held for close to eight cycles a link packet, but every hop waits for those
words, and the workload's hop latency passes the pipeline bound that the bench checks
(16.2 core cycles through both bypasses) and, from six words on, the limit of 24:

.. list-table:: Link packets started after N stored words (``host_mix +mix_link_packets=240`` and ``workload``, both with the testbench's default parameters, as ``make bench-host-mix-links`` runs them)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - words stored before the start
     - host mix, host
     - host mix, link
     - workload hop latency
     - workload host, link
   * - 1 (as built)
     - 10.10
     - 9.08
     - 15.63
     - 8.00, 8.00
   * - 4
     - 9.39
     - 8.12
     - 22.13
     - 8.00, 8.00
   * - 5
     - 9.31
     - 8.09
     - 23.80
     - 8.00, 8.00
   * - 6
     - 9.16
     - 8.02
     - 25.20
     - 8.00, 8.00

None meets both goals, and each changes ``link_port``, which the release keeps, and costs
the hop latency that the plan's pipeline gives. Of the variants measured, only the
crossbar that grants host inputs first meets both goals within the hop latency.

State
=====

The goals ``bench_mix_host_packet_cycles`` and ``bench_mix_link_packet_cycles`` stand in
signoff/pending with 10.10 and 9.08, and ``make bench-host-mix-links`` fails on them. The
as-built variant is kept, since it is the plan's design and meets every other test of the
release, its hold bound included (runs ``busy_output`` and ``busy_output_quiet``).
