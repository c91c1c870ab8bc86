# The westernmost VDD stripe moves one grid pitch west, as a grid laid from another offset would place it.
BEGIN { pitch = 75.6 }

$1 == "PIN" && $2 == "VDD" { inside = 1 }
inside && $1 == "END" && $2 == "VDD" { inside = 0 }

inside && $1 == "RECT" && (!line || $2 < west) { west = $2; line = NR }

{ text[NR] = $0 }

END {
    for (number = 1; number <= NR; number++) {
        if (number == line) {
            split(text[number], words)
            printf "        RECT  %.3f %s %.3f %s ;\n", words[2] - pitch, words[3], words[4] - pitch, words[5]
        } else {
            print text[number]
        }
    }
}
