Partition, clock tree and global route
======================================

This run took ``ftr_part`` from its placement (RTL of commit fd1c45b, 298-row outline) through
the clock tree and global routing with the stages of commit 5c43447 (``make cts-part`` and the
global step of ``route-part``, eight threads). Timing is at the slow corner for setup and the
fast corner for hold, with propagated clocks, 5% OCV and the 250 ps and 50 ps uncertainties;
after global routing the parasitics are the global route's estimate.

=============================  =============  ==============
figure                         clock tree     global route
=============================  =============  ==============
cells                          20,848         20,888
cell area (um2)                306,779        307,410
utilization                    52.0%          52.1%
setup WNS, slow (ns)           +0.067         -0.031
hold WNS, fast (ns)            +0.040         +0.052
clock latency, slow (ns)       1.587          1.686
clock skew, slow (ns)          0.321          0.384
SRAM clock advance, slow (ns)  0.53 to 0.66   0.55 to 0.71
global-route overflow          n/a            0 gcells
antenna nets                   n/a            0
=============================  =============  ==============

The tree builder runs with the bank clock pins disconnected, and the banks are hung back on the
tree ahead of their registers, which gives the SRAM clock advance of design review M3
(about 0.6 ns planned, within 0.3 ns)::

   macro_advance_slow_ns   0.537  g_bank\[1\].u_sram.u_macro at 1.042 ns, its 130 registers at 1.579 ns
   macro_advance_slow_ns   0.657  g_bank\[2\].u_sram.u_macro at 0.917 ns, its 130 registers at 1.574 ns

The tree and hold repair took utilization from 50.1% to 52.0%, which is the margin the
provisional outline was grown for. Global routing closed with no overflow and a setup miss of
31 ps, so detailed routing was started; it had not finished when this record was written, and no
detailed-route, DRC, GDS or sign-off figure exists yet. The partition's insertion delay of
1.6 to 1.7 ns is its share of the 5.1 ns target; the top's share is not built.
