import sys
import xml.etree.ElementTree as ElementTree

# Markers of a KLayout report database by category; any marker, or a file that does not
# parse, fails.
tree = ElementTree.parse(sys.argv[1])
counts = {}
for item in tree.getroot().iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"{category}: {count}")
print(f"{sys.argv[1]}: {sum(counts.values())} markers")
sys.exit(1 if counts else 0)
