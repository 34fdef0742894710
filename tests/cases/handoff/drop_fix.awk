# Takes the fix off the first used spare of one level (-v level=NAME) in the hand-off's spare list
BEGIN { FS = OFS = "\t" }
/^#/ { print; next }
!header { for (i = 1; i <= NF; i++) column[$i] = i; header = 1; print; next }
!changed && $column["level"] == level && $column["state"] == "used" {
    $column["fix"] = "-"
    changed = 1
}
{ print }
