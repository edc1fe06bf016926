.. ============================================================================
.. bus_plan_table.rst : bus plan table, generated
.. ============================================================================
.. Replaced by scripts/bus_plan/bus_plan.sh, which writes the table from
.. build/emu_cluster/final.odb and the flat timing run in build/flat_timing.

No table has been generated yet. The cluster has no final database at
this commit.
