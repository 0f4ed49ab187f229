/^set ::so::libs /s| "[^"]*/fakeregfile_128x64\.lib"||
