s/^    for name in sorted(removed):$/    for name in removed:/
