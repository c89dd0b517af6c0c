# Reading the layout tool's timing views in the hand-off check

# Its timing model writes each arc twice, the early times in the group that
# carries an sdf_cond and the late times in the other, so the check reads
# hold from the first and setup from the second.
LIBERTY_EARLY_OPTION := --early-group sdf_cond
