Power tables of run T15
=======================

These tables are generated. ``scripts/power_breakdown.py`` wrote them, as
``make power-breakdown`` does, from the sign-off command's power and activity
reports and final netlists of run T15 (release 1.2, commit 4ef0d77). They
give the power of each unit and of each register group on the workload run,
with the logic that feeds each group.

``make power-measures`` compares the engine's register groups of a later
sign-off run with these, measure by measure (Baryte-CNR specification,
Power).
