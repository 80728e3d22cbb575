# hand-off views
# Sign-off times every mode at the kit's SS, TT and FF corners. The first
# corner also writes the hand-off SDC.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
