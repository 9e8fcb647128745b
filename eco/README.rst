Interrupt-enable ECO
====================

This folder, ``flow/ldc_top_eco/`` and ``signoff/ldc_top_eco.toml`` hold the
scripts and patches of release 1.4's metal-only ECO. They run at commit
``0d69534``, where the Makefile includes ``eco/eco.mk``. From release 1.5 on,
the layouts are built from the RTL, and neither the build nor CI uses these
files. Release 1.2's source-error ECO ran from the same paths at commit
``e53cfdf``.

Release 1.4 changes one behaviour of the top: each camera's IRQ_EN gains bit
3, SOURCE_ERROR, and STATUS bit 13 raises the camera's interrupt under that
bit instead of under ``IRQ_EN.ERROR`` (interface, Registers). The partition
does not change. The top is changed in its metal layers alone, on its routed
release 1.3 database, with the spare cells that release 1.3 placed, so
``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay as release 1.3 has them and
make still rebuilds its databases.

Patches
-------

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/ldc_top_eco/src`` and applies the patches of this folder with
``patch -p1``, ``rtl.patch`` first and then the others in name order.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``ldc_cfg_dec``: IRQ_EN is four bits wide, bit 3 enables SOURCE_ERROR
       alone, and the error enable covers STATUS bits 8 to 12. The decoder's
       SOURCE_ERROR assertion and the return buffer's two source-error
       assertions start one edge late, as the older assertions do.
   * - ``bench.patch``
     - the testbench's interrupt cases (``+test=irq_source``, which also runs
       at the end of the errors run, since sign-off takes at most 12 runs),
       the errors run's interrupt expectations under the new rule, the
       random-start power-up with ``test_mode`` low, and hand-made mutants of
       the interrupt enable (``tb/irq_mutants.py``). The reference model and
       its cases carry no interrupt expectation and do not change.

``bench.mk`` holds the bench's targets: ``eco-bench`` runs every run of the
ECO's bench and the interrupt cases alone, ``eco-bench-check`` shows the
interrupt cases passing on the patched RTL and failing on release 1.3's,
and release 1.3's bench failing on the patched RTL only in its errors run,
and ``eco-mutants`` runs the interrupt cases on each hand-made mutant, each of
which they must catch.

``eco/design.json`` names the patched copy for the ECO's sign-off
configuration, ``signoff/ldc_top_eco.toml``.

Stages
------

The ECO's layout lies in ``build/ldc_top_eco`` and is laid out as the top's
(``10_fill.odb``, ``final/``, ``rcx/``), so that every own check and the
hand-off read it with ``TOP_LAYOUT=build/ldc_top_eco``.

.. list-table::
   :header-rows: 1

   * - make target
     - step
   * - ``eco-synth``
     - synthesis of the patched top, with the top's script and constraints
   * - ``eco-map``
     - ``flow/ldc_top_eco/spare_map.py``: the endpoints whose function
       changed, and the change mapped onto named spares; writes the
       connections (``eco_edits.tcl``) and the list of used spares
       (``used_spares.json``)
   * - ``eco-edit`` (``8_eco``)
     - the connections on the routed release 1.3 database, and the wires of
       the changed nets taken off
   * - ``eco-route`` (``9_route``)
     - the changed nets routed on Metal1 to Metal4 with every other net held,
       and spliced into the edited DEF (``splice_routes.py``)
   * - ``eco-fill``, ``eco-gds``, ``eco-extract``
     - the finished layout without new cells, GDS, and the extraction at the
       RC corners, as for the top
   * - ``eco-equivalence``
     - the ECO's routed netlist against the patched RTL
   * - ``eco``
     - all of it to GDS and extraction

Mapping
-------

The mapping compares the routed netlist with the patched RTL's synthesis by
simulated words of 32,768 random vectors at every register, macro input and
output port (``flow/ldc_top_eco/netlist.py``). Every changed endpoint must
belong to one of the changes that the script knows, and every new register
must be a flip-flop. Then, for each new register, a spare flop whose clock
and reset nets carry the same words as the register's gets a MUX2 of its own
output and the write data under the write select. Select and data are the
routed nets whose words equal the new register's next state with its own
output or its select held, so a rare select cannot match a wrong net by
chance. A term that leaves an endpoint goes to a spare tie at the gate input
that reads it, found by trying ties one pin at a time until the words agree.
Terms that join an endpoint are OR-ed in at the net nearest the endpoint at
which that gives the new words, through a chain of A21OI and NAND2 spares.
Spares are taken from modules 01 to 03 and then from module 00, each nearest
the cells that it connects, and no net may pass 8 loads or be one that has
wires on a kept layer. The edited netlist must give the new words at every
endpoint before anything is written. The words are no proof: the equivalence
check of the routed netlist with the patched RTL is.

The four new registers are spare flops with the spares' names and output
nets. The equivalence check does not pair registers by name: it runs with
registers free and proves the two designs equal from matching start states,
so each spare flop is matched to its RTL register ``irq_enable[3]`` by
function. Sign-off's equiv check compares the final netlist with the
patched RTL's synthesis in the same way.

Routing
-------

The stock incremental route also moves neighbours and clock trunks. The
route stage therefore reads the edited DEF in a session of its own, turns
every other signal net into a special net whose boxes are its wires and
vias, and routes only the changed nets. A held net that a violation sits
beside is released, and the stage runs again with it routed too; release
1.4 released one (``net5719``, beside module 03). Only the changed nets'
routes are spliced into the edited DEF, which keeps every other net's
wiring as the start has it, and the database is read back from that DEF.
