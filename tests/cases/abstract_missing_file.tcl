# Points the check at a revised abstract that was never written
# expect: cannot read
set revised [file join $scratch missing.lef]
