# Leaves the first spare of one level (-v level=NAME) out of the hand-off's spare list
BEGIN { FS = "\t" }
$1 == level && !dropped { dropped = 1; next }
{ print }
