Source-error ECO
================

Release 1.2 changes one behaviour of the top: an R beat with an error
response reaches the partition as its camera's BORDER value, and sets the
camera's ``STATUS.SOURCE_ERROR`` (interface, AXI behaviour and Source errors;
plan, Fetch, return buffer and fill). The partition does not change, and the
change is made as an ECO on the routed release 1.1 top, so ``rtl/``, ``tb/``,
``model/`` and ``tests/`` stay as release 1.1 has them and make still rebuilds
its databases.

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
     - ``ldc_retbuf``: the beat's pixels as eight copies of its camera's
       BORDER where it leaves the R slice, on the store's write data and the
       odd-beat register, and a set pulse for the camera's SOURCE_ERROR on the
       beat's count. ``ldc_cfg_dec``: STATUS bit 13, W1C, in the camera's
       error interrupt, and the four BORDER registers out to the return
       buffer. ``ldc_top``: the wiring between them.
   * - ``bench.patch``, ``model.patch``
     - the testbench's new directed cases and the renewed error-response run,
       and the reference model with the new rule (``bench.mk`` makes the
       cases they need in the copy)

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
   * - ``eco-cones``
     - ``flow/lib/eco_cones.py``: the endpoints whose function changed, and
       the edits that bring their new fan-in cones into the routed netlist
   * - ``eco-place`` (``8_eco``)
     - edits on the routed release 1.1 database, removal of the gates that no
       longer reach a load, placement of the new cells with the start cells
       fixed, repair of the touched nets only, incremental global route
   * - ``eco-route`` (``9_route``)
     - detailed route of the changed nets, then a timing ECO on the
       extraction at the slow and fast RC corners, routed again
   * - ``eco-fill``, ``eco-gds``, ``eco-extract``
     - fill, GDS and the extraction at the RC corners, as for the top
   * - ``eco-frozen``
     - writes ``signoff/ldc_top_eco.frozen.toml``, the sign-off ``[frozen]``
       table with the start cells that the ECO removed
   * - ``eco-equivalence``
     - the ECO's routed netlist against the patched RTL
   * - ``eco``
     - all of it to GDS and extraction

The endpoint comparison simulates words of 32,768 random vectors (in
segments of biased ones) through both netlists, with the same word at every
register, macro output and port of the same name. An endpoint whose word
differs, or whose new cone reads a new register, has changed. The words are
no proof: the equivalence check of the edited netlist with the patched RTL is.
Two traps were met. A rare clear term of SOURCE_ERROR looked constant on
random words and was first taken from a tie cell, which the equivalence check
caught at ``cfgo_data[13]``; only a tie now stands for a constant. And the new
flops' outputs keep their RTL names, by which the equivalence check pairs
registers.
