# Extraction engine of a layout with the corner RC setting, set ahead of the flow's detailed
# routing and final report steps (PRE_DETAIL_ROUTE_TCL, PRE_FINAL_REPORT_TCL)

# laypnr's current extraction engine reads 2.6% more capacitance than the sign-off's
# extractor with the same rules and vias, most of it on short nets. The engine of commit
# e6c046fa reads 0.5% more on the via resistance trial of revision A, which took the flow's
# mean setup difference per endpoint there from -15.8 to -3.1 ps and left its worst fast
# hold 1.7 ps on the pessimistic side.
set_extraction_version e6c046fa
