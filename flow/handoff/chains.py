import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: chains.py TOP_CHAINS PARTITION_CHAINS TOP_OUTPUT PARTITION_OUTPUT")
top_path, partition_path, top_output, partition_output = sys.argv[1:]


def read_chains(path):
    """chain number -> clock, elements and the inverters behind the last one; an element is
    ('flop', inverters in front) or ('block', instance, inner chain, inverters in front)"""
    chains = {}
    number = None
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            number = int(words[1])
            chains[number] = {"clock": "", "elements": [], "tail": None}
        elif number is None:
            sys.exit(f"{path}:{line_number}: {words[0]} before the first chain")
        elif words[0] == "clock":
            chains[number]["clock"] = words[1]
        elif words[0] == "flop":
            chains[number]["elements"].append(("flop", int(words[2])))
        elif words[0] == "lockup":
            chains[number]["elements"].append(("lockup", int(words[2])))
        elif words[0] == "block":
            chains[number]["elements"].append(("block", words[1], int(words[2]), int(words[3])))
        elif words[0] == "end":
            chains[number]["tail"] = int(words[1])
        else:
            sys.exit(f"{path}:{line_number}: unread line {line.strip()}")
    if not chains or any(chain["tail"] is None for chain in chains.values()):
        sys.exit(f"{path}: no scan chain, or one without its end")
    return chains


def summary(chain, partition):
    """clock, flops, whether scan_out shows the bit shifted in inverted, lockup latches and the partitions
    passed; every scan flop drives the chain from QN, so each one inverts"""
    clock = chain["clock"]
    length = 0
    inversions = chain["tail"]
    passed = []
    lockups = 0
    for element in chain["elements"]:
        if element[0] == "flop":
            length += 1
            inversions += 1 + element[1]
            continue
        if element[0] == "lockup":
            lockups += 1
            inversions += element[1]
            continue
        _, instance, inner, inverted = element
        inner_length, inner_inversions, inner_clock, inner_lockups = partition[inner]
        length += inner_length
        inversions += inverted + inner_inversions
        lockups += inner_lockups
        passed.append(f"{instance} chain {inner}")
        # a chain with no flop of the top's own takes the partition's clock, on the top port
        # of the same name and link number
        if not clock:
            link = re.fullmatch(r"u_link(\d+)", instance)
            clock = inner_clock + (link.group(1) if link and inner_clock != "core_clk" else "")
    return clock, length, inversions % 2 == 1, lockups, passed


def write_table(path, title, rows):
    with open(path, "w") as out:
        out.write(title + "\n\n")
        out.write(f"{'chain':<6} {'clock':<10} {'length':>6}  {'inverts':<8} {'lockups':>7}  {'scan_in':<12} "
                  f"{'scan_out':<13} through\n")
        for number, (clock, length, inverts, lockups, passed) in sorted(rows.items()):
            out.write(f"{number:<6} {clock:<10} {length:>6}  {'yes' if inverts else 'no':<8} {lockups:>7}  "
                      f"{f'scan_in[{number}]':<12} {f'scan_out[{number}]':<13} {', '.join(passed) or '-'}\n")


partition_chains = read_chains(partition_path)
partition = {}
for number, chain in partition_chains.items():
    if any(element[0] == "block" for element in chain["elements"]):
        sys.exit(f"{partition_path}: chain {number} passes another block")
    clock, length, inverts, lockups, _ = summary(chain, {})
    partition[number] = (length, int(inverts), clock, lockups)

top = {number: summary(chain, partition) for number, chain in read_chains(top_path).items()}
for number, (clock, length, _, _, _) in top.items():
    if not clock or not length:
        sys.exit(f"{top_path}: chain {number} has no clock or no flop")

note = ("length in scan flops; inverts: scan_out gives the bit shifted in inverted; lockups: latches open "
        "while the clock is low, which add no shift cycle")
write_table(top_output, f"cardston_nic scan chains, shifted with scan_en at 1 ({note})", top)
write_table(partition_output, f"link_port scan chains, shifted with scan_en at 1 ({note})",
            {number: summary(chain, {}) for number, chain in partition_chains.items()})
print(f"{len(top)} chains of cardston_nic, {sum(row[1] for row in top.values())} scan flops; "
      f"{len(partition)} chains of link_port")
