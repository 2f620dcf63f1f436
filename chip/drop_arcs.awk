# Copy a Liberty file without the timing groups of one pin (-v pin=NAME)

index($0, "pin(\"" pin "\")") { inside = 1 }
inside && /timing\(\) *\{/ { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{")
  depth -= gsub(/\}/, "}")
  if (depth == 0) skipping = 0
  next
}
inside && /^    \}$/ { inside = 0 }
{ print }
