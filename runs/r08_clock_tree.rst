r08 clock tree
==============

The plan asks for a clk tree between 280 and 350 ps at SS, with the banks early
(about 285 ps) and the registers that launch into them late (about 335 ps).
``flow/cts.tcl`` builds a BUFx12 tree with M5 clock wire estimates, with the
banks' ``rclk`` and ``wclk`` off the tree, and hangs them on the free register
tree afterwards. Timing is then repaired at SS and FF together
(``flow/load_corners.tcl``) with a hold margin of 5 ps. The tree misses the
window by a wide margin. Setup and hold are met.

First tree
----------

The stock builder (clustering 24 sinks within 40 um) gave:

::

    385.92         network latency u_elastic_buffer.previous_word[384]$_DFF_P_/CLK
            510.50 network latency u_elastic_buffer.read_data[500]$_DFF_P_/CLK
    385.92  510.50 latency
            124.58 skew

Arrivals by branch (late, SS) showed three causes:

* The tree root sits at the middle of the sinks. The clk port's driving cell
  (BUFx2 in the SDC) drives that wire, and the root buffer's output arrived at
  179 ps.
* The builder puts the 15 clk clock gates on a macro tree of their own, which
  adds 74 ps before each gate.
* The correlator shadow gate drives 1,299 registers, and its branch is 220 ps
  deep. The builder balanced every other branch against it with 18 delay
  buffers on the free tree (its root input arrived at 270 ps).

What we tried
-------------

* A BUFx12 at the clk pin before the tree. The builder no longer traced the
  clock through it, left the free registers without a tree and inserted 503
  delay buffers (438 to 954 ps). Dropped.
* The same buffer after the tree. It takes the port wire and saves about 50 ps.
  Kept.
* Balancing by hand. The delay chains were removed and each gate was hung on
  the free net whose arrival would bring its registers to the free registers'
  mean (345 ps). A gate's delay follows the slew of the net that it hangs on,
  and gates that share a net move each other, so two correction passes
  oscillated (one branch went from 323 to 398 ps). Skew at SS was 193 ps and
  2,629 endpoints failed hold. We stopped that run.

The committed script keeps the stock tree with the port buffer. The free
registers average 409 ps, so the banks are hung 50 ps ahead of them (target
359 ps) instead of at 285 ps, and the registers that launch into the banks
(577, found within four levels of each bank input) already arrive later than
that, so no skew buffer was needed.

Results
-------

``make check-clock-tree`` on ``4_cts.odb`` (placement parasitics):

::

    CLOCK TREE ss clk insertion 333.7 to 518.7 ps, skew 184.9 ps
    CLOCK TREE ss bank clock pins 333.7 to 440.8 ps
    FAIL insertion 333.7 to 518.7 ps, outside 280 to 350 ps
    FAIL skew 184.9 ps over 80 ps
    CLOCK TREE ff clk insertion 197.7 to 339.5 ps, skew 141.8 ps
    CHECK CLOCK TREE FAIL 2

The check takes the earliest early arrival and the latest late arrival, so the
5% derates are inside the skew figure. The current netlist (after r06), built
with the same scripts in a scratch folder, gave 331.6 to 490.8 ps and 159.1 ps. Two bank pins ended near 440 ps because
their nets were buffered again by repair after they were hung.

=============================  ===================  ===================
item                           before repair        after repair
=============================  ===================  ===================
setup WNS at SS                -117.7 ps            +7.9 ps
hold WNS at SS                 -57.6 ps             +9.7 ps
setup WNS at FF                +81.4 ps             +220.3 ps
hold WNS at FF                 -66.0 ps             -0.1 ps
hold endpoints failing         3,479                1 (FF)
hold buffers                                        6,075
design area                    9,202 um2            9,918 um2
=============================  ===================  ===================

The 0.1 ps at FF is left by the final legalization. Global route repairs it
(r09).

Open
----

* The window and the skew are not met. Cloning the shadow gate into gates of
  a few hundred registers each would take most of the 220 ps branch, and the
  macro tree for the gates should go, so that the builder needs no delay
  chains. That is RTL and script work for the next round.
* 6,075 hold buffers (7% of the area) is a direct cost of the skew and of chains
  cut by location only (r07).
* Shift mode was not timed in the flow. The SI hops are timed in the functional
  mode too (their checks carry no condition on SE), so hold on them is covered
  at the functional clock tree.
