# Decks of the top for make signoff: the kit's extra rules left out
[decks]
extra_rules = false
