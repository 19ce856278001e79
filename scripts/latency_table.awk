BEGIN {
  corner_count = split(corners, corner_list, " ")
  split("pin_arrival internal_mean register_mean register_least register_largest", items, " ")
  for (index_number in items) {
    item_rank[items[index_number]] = index_number
  }
  instance_rank["-"] = 0
  instance_rank["u_port0"] = 1
  instance_rank["u_port1"] = 2
  instance_rank["u_port2"] = 3
  instance_rank["u_port3"] = 4
  instance_rank["u_fair"] = 5
  clock_rank["clk"] = 0
  clock_rank["mgmt_clk"] = 1
}

NF != 6 || !($2 in instance_rank) || !($3 in clock_rank) || !($4 in item_rank) {
  print "unparsed line in " FILENAME ": " $0 > "/dev/stderr"
  failed = 1
  exit 1
}

{
  key = $1 FS $2 FS $3 FS $4
  if (!(key in rank)) {
    rank[key] = instance_rank[$2] * 100 + clock_rank[$3] * 10 + item_rank[$4]
    keys[++rows] = key
  }
  value[key, $5] = $6
}

# One row an item and a column a corner, the top first, then the copies in instance order.
END {
  if (failed) {
    exit 1
  }
  for (i = 2; i <= rows; i++) {
    current = keys[i]
    for (j = i - 1; j >= 1 && rank[keys[j]] > rank[current]; j--) {
      keys[j + 1] = keys[j]
    }
    keys[j + 1] = current
  }
  header = "level" FS "instance" FS "clock" FS "item"
  for (c = 1; c <= corner_count; c++) {
    header = header FS corner_list[c] "_ps"
  }
  print header
  for (i = 1; i <= rows; i++) {
    line = keys[i]
    for (c = 1; c <= corner_count; c++) {
      if (!((keys[i], corner_list[c]) in value)) {
        print "no " corner_list[c] " figure for " keys[i] > "/dev/stderr"
        exit 1
      }
      line = line FS value[keys[i], corner_list[c]]
    }
    print line
  }
}
