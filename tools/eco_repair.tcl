# ECO hold repair

# laypnr's repair_timing pads every end that meets the hold margin narrowly unless it has -hold_missed_only. With
# it, only the ends under the ECO's margin get buffers, and the ends that meet it keep their paths as released.
# The repair times the released nets on the parasitics that the stage has read, and the new nets on estimates.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
