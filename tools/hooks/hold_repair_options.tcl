# laypnr pads ends that meet the hold margin narrowly unless told not to. Each stage's margin already
# covers the drift to the next, so only the ends that miss it get delay cells.
set hold_repair_options [list -hold_missed_only]
