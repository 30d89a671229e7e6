# Before the final report: the platform gives M8 and M9 no resistance, which
# stops the drop analysis (PSM-0021); the extraction rules' values stand in.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
