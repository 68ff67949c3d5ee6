# Decks of the top for a release run: every rule of the kit
[decks]
extra_rules = true
